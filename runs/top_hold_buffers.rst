Hold buffers of the routed top
==============================

The routed top ``luteq`` holds 4,444 hold buffers (instances named ``holdN``). The flow's repair inserted 3 of them in placement, 2,722 after the clock tree, 1,511 after global route and 670 after routing, and later passes took 462 out (``scripts/hold_buffers.py`` on ``build/pnr``). This record traces every buffer to the endpoint it serves and to that endpoint's launch. It then asks whether a change of the top's clock balance could remove them.

Runs
----

Every figure comes from four sessions of the router in batch mode on the top's routed database (``results/asap7/luteq/base/6_final.odb`` of the layout at commit ``c099fdd``, with the hold change of record Hold change on the routed top), one corner and one set of constraints per session, and an analysis of their tables. ``make hold-analysis`` runs them and writes ``build/hold_analysis``. Each session takes under ten seconds and 0.5 GB.

``scripts/hold_analysis/load_top.tcl`` reads the ASAP7 libraries of the corner (R, L and SL), the three partitions' views of the same corner and the database. The wires are extracted with the platform's RCX rules, and the clock is propagated. ``MODE=func`` reads ``constraints/luteq_func.sdc`` from the project's root and moves the port budgets to sign-off's reference register with ``scripts/port_reference.tcl``, as the final report does. ``MODE=flow`` reads ``constraints/luteq_flow.sdc`` and keeps the reference that the constraints' mean-arrival procedure picks, as the flow's repair read them. The functional sessions reproduce the final reports exactly: hold 6.0 ps and setup 128.1 ps at the fast corner (FF), and hold 28.9 ps and setup 0.0 ps at the slow corner (SS). With the flow constraints, hold reads -29.8 ps (FF) and -3.5 ps (SS).

``collect.tcl`` writes, for each session:

- every hold buffer with its driver and loads,
- the endpoints of the worst hold paths through the last buffer of each chain,
- for each such endpoint, the worst hold path: launch clock pin and its early and late arrival, capture clock pin and its arrivals, data arrival, required time, slack, and the number and delay of the hold buffers on the path,
- for every register and partition clock pin, the early and late arrival, the pin's slew, and the worst setup and hold slack into and out of it.

``analyze.py`` (with ``holdbuf.py``) builds the chains and gives each buffer to the endpoint below it that has the least slack without buffers at FF. Arrivals are taken midway between early and late. A partition's middle is its pin's arrival plus the mean of its view's ``min_clock_tree_path`` and ``max_clock_tree_path`` at the pin's slew. An input port launches at its external arrival. An output port captures at its required time less the 8 ps hold uncertainty. The offset is the capture's middle less the launch's. The path without buffers is the data arrival less the launch's early clock arrival and less the buffers' cell delays on the path. The slack without buffers is the slack less those delays. For a launch at a partition's output the path includes the view's clock tree path, since the arc in the view starts at the clock pin.

Results
-------

Chains and cells
~~~~~~~~~~~~~~~~

The 4,444 buffers form 1,712 chains, which end at 1,496 endpoints. 1,380 endpoints own at least one buffer, and 207 buffers sit before a fork that serves more than one endpoint. The cells are ``BUFx2`` (2,396), ``BUFx4`` (889), ``HB1xp67`` (667), ``HB2xp67`` (468) and 24 others.

Clock arrivals
~~~~~~~~~~~~~~

The top's own 3,000 flip-flops and the partitions' middles (ps, functional constraints):

====== ======================= ========= ====== ====== ======
Corner Sinks                   Pin       Min    Middle Max
====== ======================= ========= ====== ====== ======
FF     top registers                     296.2  309.4  328.7
FF     ``u_eq0`` (tall)        207.4     314.2  333.6  353.0
FF     ``u_eq1`` (wide)        162.5     296.5  313.1  329.8
FF     ``u_eq2`` (tall)        191.3     298.2  317.6  337.1
FF     ``u_eq3`` (wide)        174.8     308.3  325.0  341.6
FF     ``u_upd``               184.7     292.5  312.8  333.1
SS     top registers                     512.4  531.1  549.2
SS     ``u_eq0`` (tall)        324.8     508.7  539.5  570.2
SS     ``u_eq1`` (wide)        258.4     499.5  530.1  560.7
SS     ``u_eq2`` (tall)        308.9     493.2  524.0  554.7
SS     ``u_eq3`` (wide)        269.0     507.5  538.1  568.7
SS     ``u_upd``               307.2     513.3  537.2  561.1
====== ======================= ========= ====== ====== ======

For a partition, Min and Max are the pin plus the view's minimum and maximum clock tree path. The top's registers spread over 32.4 ps at FF and 36.8 ps at SS, well inside the tree's 80 ps target. The partitions' middles lie between 3.4 ps before and 24.2 ps after the top registers' mean at FF, and between 7.1 ps before and 8.4 ps after it at SS.

Groups
~~~~~~

Buffers by the module of the launch and of the capture, with means of the arrivals and medians of the slack without buffers (ps, FF/SS). Func and Flow are that slack under the functional and the flow constraints.

==================================== ======= ========= ============ ============= ============ ========== ========== ==========
Launch to capture                    Buffers Endpoints Launch FF/SS Capture FF/SS Offset FF/SS Path FF/SS Func FF/SS Flow FF/SS
==================================== ======= ========= ============ ============= ============ ========== ========== ==========
input ports to ``u_framing``         2286    324       290/498      311/534       21/36        55/148     -16/61     -66/11
``u_framing`` to ``u_window``        592     253       308/528      317/538       8/9          48/102     -8/23      -8/23
``u_window`` to ``u_framing``        301     137       314/536      310/530       -4/-5        42/90      7/35       7/35
``u_framing`` to ``u_framing``       300     198       311/533      311/530       0/-3         51/105     19/53      19/53
``u_decision`` to output ports       247     81        306/523      289/496       -17/-27      67/144     54/129     -23/34
``u_window`` to ``u_window``         145     104       310/532      312/534       2/2          46/98      13/45      13/45
input ports to ``u_config``          110     58        291/501      304/523       13/22        40/80      -10/-1     -11/-2
``u_config`` to ``u_config``         85      46        306/529      317/537       12/8         60/119     13/57      13/57
``u_upd`` pins to ``u_upd_master``   84      24        313/538      325/546       12/9         186/335    8/64       8/64
``u_upd`` pins to ``u_eq0`` pins     37      30        313/537      334/539       21/2         162/299    33/117     33/117
``u_decision`` to ``u_decision``     24      14        306/526      311/531       5/5          54/113     13/46      13/46
``u_eq1`` pins to ``g_eq_master[1]`` 24      8         313/530      327/548       14/18        226/421    24/88      24/88
103 endpoints in smaller groups      209     103
==================================== ======= ========= ============ ============= ============ ========== ========== ==========

The largest stages within them (FF, slack without buffers as minimum and median):

=============================== ================================ ======= ========= ====== ==== ========= =========
Launch                          Capture                          Buffers Endpoints Offset Path Func      Flow
=============================== ================================ ======= ========= ====== ==== ========= =========
``sample_data``                 ``u_framing.input_frame`` D      1264    175       19     27   -54/-25   -104/-75
``sample_valid``                ``u_framing.input_frame`` D      1014    145       19     86   8/31      -43/-20
``u_decision...group_d2``       ``decision_data``                244     80        -15    67   40/54     -36/-23
``u_framing.input_frame``       ``u_framing.current_frame`` D    197     130       1      55   2/22      2/22
``u_framing.current_frame``     ``u_window...window_w1`` D       151     89        12     52   -17/16    -17/16
``u_framing.current_frame``     ``u_window...window_w1`` SI      99      36        4      37   -31/-5    -31/-5
``u_framing.tail``              ``u_window...window_w1`` D       97      44        14     46   -19/-13   -19/-13
``u_upd`` (clock pin)           ``u_upd_master.response`` D      84      24        13     179  -3/8      -3/8
``config_in_data``              ``u_config.in_second`` D         81      32        10     29   -24/-14   -24/-15
``u_window...window_w3``        ``u_framing.current_frame`` SI   73      33        -9     38   -6/5      -6/5
``u_window...window_w1``        ``u_framing.current_frame`` SI   70      39        0      41   -4/9      -4/9
``u_window...window_w2``        ``u_framing.current_frame`` SI   64      34        3      41   -4/8      -4/8
=============================== ================================ ======= ========= ====== ==== ========= =========

Ports launch or capture 2,661 buffers (60 %), and the sample inputs alone 2,278. Register-to-register paths inside the top carry 1,783, scan hops into ``SI`` among them. Paths that launch or end at a partition's pins carry 222, on 92 endpoints.

Offsets
~~~~~~~

Buffers by the offset of their endpoint (ps, functional constraints):

============= ============ ======== ============ ========
Offset        Registers FF Ports FF Registers SS Ports SS
============= ============ ======== ============ ========
-60 to -40    0            0        0            31
-40 to -20    56           31       6            163
-20 to 0      552          221      616          58
0 to 20       1066         1512     1116         70
20 to 40      109          897      45           1680
40 to 60      0            0        0            659
============= ============ ======== ============ ========

Between registers the median offset is 3.5 ps at FF (-27.9 to 27.5 ps over 912 endpoints) and 3.2 ps at SS. The port endpoints' median is 17.1 ps at FF and 34.0 ps at SS, which is about the distance between the reference register's early arrival and its middle (288.9 against 309.5 ps at FF, 496.1 against 531.2 ps at SS).

Hold budget
~~~~~~~~~~~

Medians at FF under the functional constraints (ps). The second column is the capture's late clock arrival less the launch's early one, and the third holds the 8 ps uncertainty and the library hold time less the common path credit.

============================== ============================== ========================== ==================== ===================== ============
Launch to capture              Late capture less early launch Required less late capture Path without buffers Slack without buffers Buffer delay
============================== ============================== ========================== ==================== ===================== ============
input ports to ``u_framing``   39                             13                         35                   -16                   70
``u_framing`` to ``u_window``  54                             4                          44                   -8                    54
``u_window`` to ``u_framing``  33                             1                          40                   7                     37
``u_framing`` to ``u_framing`` 42                             -10                        51                   19                    20
``u_decision`` to output ports 4                              8                          67                   54                    45
``u_window`` to ``u_window``   43                             -12                        40                   13                    17
input ports to ``u_config``    31                             14                         34                   -10                   30
``u_config`` to ``u_config``   57                             3                          53                   13                    23
============================== ============================== ========================== ==================== ===================== ============

Buffers still needed
~~~~~~~~~~~~~~~~~~~~

An endpoint still needs ``ceil((10 - slack without buffers) / d)`` buffers at each corner, with ``d`` the mean delay of its buffers at that corner and 10 ps the flow's ``HOLD_SLACK_MARGIN``. The larger of the two corners counts, capped at the buffers it has.

=========== ================= ======= ============ ===================== ========================
Constraints Launch or capture Buffers Still needed More than it has      Endpoints short of 10 ps
=========== ================= ======= ============ ===================== ========================
flow        registers         1783    555          21                    395
flow        ports             2661    1941         84                    461
func        registers         1783    555          21                    395
func        ports             2661    707          2                     232
=========== ================= ======= ============ ===================== ========================

Changes of the tree
~~~~~~~~~~~~~~~~~~~

A tree with no offset, in which every capture is clocked at its launch's middle, is the most that a balance can give. The same rule, with each endpoint's own FF and SS offsets added to its slack, removes:

=========== ================= ======= ======= =====
Constraints Launch or capture Buffers Removed Added
=========== ================= ======= ======= =====
flow        registers         1783    179     0
flow        ports             2661    515     81
func        registers         1783    179     0
func        ports             2661    351     0
=========== ================= ======= ======= =====

The one group whose clock can be moved on its own is the 320 ``u_framing.input_frame`` registers, the sample inputs' captures. Advancing them by N ps at FF takes about 1.71 N at SS (the ratio of the mean capture arrivals, 531/309). Each endpoint then needs ``ceil((10 - slack - N) / d)`` at FF and the same with 1.71 N at SS. The cost is setup on the sample inputs at SS, where the slack is now 29.0 ps at least under the functional constraints and -6.5 ps under the flow constraints. The registers' own launches, whose worst hold at FF is 16.8 ps, also lose N:

=============== =============== ============= ============= ===================== ===================== ========================
Advance FF (ps) Advance SS (ps) Removed, flow Removed, func Setup misses SS, flow Setup misses SS, func Launches below 10 ps FF
=============== =============== ============= ============= ===================== ===================== ========================
5               9               47            85            241                   0                     0
10              17              238           155           309                   0                     7
15              26              275           228           320                   0                     54
20              34              439           289           320                   1                     154
30              51              654           430           320                   97                    304
=============== =============== ============= ============= ===================== ===================== ========================

The top's registers moved against the partitions, by the same rule (paths into a partition gain the shift, paths out of one lose it), at either set of constraints:

=========================== ======= =====
Top registers later FF (ps) Removed Added
=========================== ======= =====
-30                         13      3
-20                         13      0
-10                         8       0
10 to 30                    0       0
=========================== ======= =====

For example, at 10 ps (FF) a ``sample_data`` endpoint with -25 ps of slack without buffers and 11 ps buffers needs ``ceil((10 + 25 - 10) / 11) = 3`` buffers against ``ceil(35 / 11) = 4`` before. Over the 320 registers that gives 155 buffers fewer under the functional constraints. The launches below 10 ps would each need at least one new buffer.

Findings
--------

The hypothesis does not hold. The top's registers spread over 32 ps (FF) and 37 ps (SS), far inside the 80 ps target, and the partitions' internal registers (pin plus view) sit on the top's registers, within 24.2 ps at FF and 8.4 ps at SS. Endpoints at a partition's pins own 222 buffers, and between registers the median offset of a buffered endpoint is 3.5 ps. A tree without any offset would remove at most 179 of the 1,783 buffers between registers and 351 to 515 of the 2,661 at ports.

Three causes outside the balance account for the count:

- The input budgets. The sample and configuration inputs launch at the reference register's early arrival (288.9 ps at FF) and are captured at the port register's late arrival, with no common path credit. That is 39 ps of clock before the library's hold time. The flow constraints widen the samples' minimum delay by 50 ps more, and the repair worked against those constraints. Without buffers the 320 sample endpoints read -104 to 11 ps of hold at FF under the flow constraints, against -54 to 57 ps under the functional ones. Under the functional constraints 707 of the 2,661 port buffers are needed, and under the flow constraints 1,941.
- The decision outputs. Their 247 buffers serve only the flow's 55 ps range of the decisions. Under the functional constraints all 81 endpoints keep 40.3 ps or more without them at FF (87.7 ps at SS), and under the flow constraints they read down to -35.9 ps.
- The repair after the tree, which worked on placement estimates. Between registers, 555 of the 1,783 buffers are still needed at 10 ps margin on the extracted routed wires, at either set of constraints. The remaining 1,228 guard paths that now keep 10 ps without them. The short paths themselves are scan hops (``Q`` to ``SI``, 37 to 41 ps from clock pin to pin) and one-stage moves between ``u_framing``, ``u_window`` and ``u_config``, where the late capture less the early launch is 33 to 57 ps at FF although the middles lie within 12 ps. That gap is the early and late derate (0.95 and 1.05) on a 310 ps tree, of which the common path credit returns up to about 20 ps. What is left, with the 8 ps uncertainty and the 10 ps margin, exceeds these short paths, and no balance of middles removes it.

The only change of the top's tree found here that removes buffers in hundreds is to clock the 320 ``u_framing.input_frame`` registers 10 ps earlier at FF (about 17 ps at SS). That removes 155 buffers under the functional constraints (238 by the flow's), and 7 of their own launches fall below the 10 ps margin. Setup of the sample inputs at SS allows it under the functional constraints (29.0 ps of slack) but not under the flow constraints, which already miss by 6.5 ps on those inputs and would miss on 309 registers. Clocking all the top's registers earlier against the partitions removes 8 buffers at 10 ps and 13 at 20 or 30 ps (FF), and clocking them later removes none.

Not checked
-----------

- The slack without buffers is the slack less the buffers' cell delays on the worst path. The load and wire change of removing them, and other paths to the same endpoint, were not timed again.
- The repair saw placement and global route estimates at the stages that inserted most buffers, and this record reads only the routed, extracted database. The stages' own databases were not timed.
- The typical corner, the shift mode, flat timing with the partitions' netlists and any layout run of the changes above. None of the changes was made.
- The shift at SS is taken as 1.71 times the shift at FF. A real tree change moves the two corners by its own cells' ratio.
- Each buffer counts once, for the endpoint below it with the least slack, although 207 buffers serve more than one.
