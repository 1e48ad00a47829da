Top clock trunk against the stock tree
======================================

The top's clock can be built as the plan draws it, with ``CLOCK_TRUNK = 1`` in the top's flow settings. A chain of ``BUFx16f`` every 60 um runs from the corner pin up the west band and along the south-west seam to the ring's south-west corner, and two arms of the same chain run round UPD in the middle of the channels, meeting at the north-east corner. Each partition's clock pin gets a tap on the ring's nearest point. The top's registers hang on one tree from the ring's root, which the tree builder grows with ``-clk_nets``, and the frame clock gate gets a tap of its own on the ring. The anchors (clock pin, partitions, the partition at the die's centre and the channel round it) are found in the database, so the script holds no coordinates.

After the trees, each group is delayed with ``BUFx2`` cells (25.3 ps each) until its middle meets that of the latest group. A partition's middle is its pin's arrival plus the mean of its slow view's minimum and maximum clock tree path at the pin's slew. Before any delay the groups were centred between 405.6 ps (UPD) and 571.7 ps (EQ3), and EQ3 set the aim, because its pin lies 420 um along the ring from the corner pin. The balance then added 33 delay buffers.

Runs
----

Both runs started from the top's placed database as the last flow run left it, and from the partitions' views behind it, copied aside because the partitions were being rebuilt. Each ran the flow's clock tree and global route stages with four threads, ``top_trunk_stock`` as the flow stands and ``top_trunk`` with ``CLOCK_TRUNK=1``. The stock run gave the same figures as before the trunk's hooks were added. Each stage was then timed in a session of its own for each corner, with the flow constraints read again once the tree stands. Arrivals are taken midway between early and late, and a partition's registers are taken to lie between its pin's arrival plus the view's minimum and plus its maximum clock tree path.

================================= ================== ================== ================== ==================
Slow corner (ps)                  Stock, tree        Trunk, tree        Stock, global      Trunk, global
================================= ================== ================== ================== ==================
pins of ``u_eq0`` to ``u_eq3``    234.2 to 253.2     252.3 to 263.5     242.0 to 254.6     251.6 to 264.0
pin of ``u_upd``                  321.4              345.6              333.7              348.8
top registers, min/mean/max       541.0/544.8/568.1  516.8/530.3/542.9  531.2/555.1/589.1  513.3/539.3/572.0
flat insertion, earliest, latest  462.7, 569.2       483.4, 583.7       465.1, 589.1       485.2, 584.1
skew across the hierarchy         106.5              100.3              123.9              98.9
same at the fast corner           86.9               69.6               81.8               69.1
setup WNS, TNS                    -242.7, -12,079.1  -224.5, -21,660.7  -187.3, -8,084.0   -181.1, -8,210.7
hold, slow and fast corner        -7.0, -13.2        10.3, -7.9         25.3, 1.8          -11.0, 7.3
hold buffers so far               883                1,850              2,386              3,811
cells                             23,407             24,548             28,705             30,294
================================= ================== ================== ================== ==================

The stock tree has 305 clock buffers. The trunk has 445 clock cells: 12 on the trunk and ring, the register tree's root, 6 taps, 33 delay buffers, and 281 and 112 buffers that the builder put under the register tree and the clock gate. Global routing left an overflow of 5 in both runs (306,748 and 308,816 um of wire).

Findings
--------

The trunk evens the equalizers' pins to within 12 ps and meets the 120 ps limit across the hierarchy at global route, where the stock tree reads 123.9 ps. It does not reach the 80 ps target, and no top tree can: each wide equalizer's view spans about 98 ps between its minimum and maximum clock tree path, and that spread alone sets the skew across the hierarchy in both runs. The flat insertion is the same within 15 ps and well inside 650 ps. EQ3 sets the aim, and the trunk reaches its pin 16 ps later than the stock tree does. UPD's pin is clocked 321 to 349 ps after the corner pin in the two runs, over the plan's 280 ps for the trunk, because its own tree is some 75 ps shorter than an equalizer's.

The trunk costs 1,425 more hold buffers by global route, 140 more clock cells and a larger setup TNS after the tree, and leaves a hold miss at the slow corner on the configuration inputs (``u_config.config_out_valid``, -11.0 ps). The stock tree clocks the top's registers 20 to 30 ps after the partitions' middle, which eases hold into the partitions, while the trunk centres them on it. The worst setup paths are the partitions' ``scan_in`` pins in both runs.

The trunk does not beat the stock tree on the whole, so ``CLOCK_TRUNK`` stays 0.

Trials that were dropped
------------------------

- Taps for register groups every 30 um along the trunk and ring, each delayed on its own, in a first balance that still took early arrivals from the fast corner: the groups lay 53 to 528 ps apart, and 649 delay buffers did not close the gap.
- A second ring for the registers behind a shared delay line: its taps still lay 243 to 573 ps apart, since the far end of the south band is 470 um from the ring's root.
- The clock gate on the register tree, with both nets listed: the gated registers came 767 ps after the corner pin against 417 to 468 ps for the others, and hold repair inserted 4,517 buffers at the tree.
- ``-max_skew 0`` for the trunk's trees: the registers fell within 10 ps of each other and the hold buffers to 3,331 by global route, but setup at global route was -204.3 ps (TNS -10,884.2 ps).

What was not checked
--------------------

Neither run was routed in detail or extracted, and flat timing with the partitions' netlists was not run. The figures rest on the partitions' views as they stood before the rebuild, and on each view's clock tree paths bounding that partition's registers. The partitions' flows were not repeated with the new hooks, which do nothing unless ``CLOCK_TRUNK`` is 1.

The 268 um die
--------------

The trunk was judged again on the 268 um die, after the partitions had been rebuilt with their memories' clocks at the registers' level. Both runs started from the same placed top (the layout build's ``3_place``, after the top's pin clearance change) and the same partition views. The stock figures come from that build's own tree and global route stages (``top_trunk_268_stock``). Run ``top_trunk_268`` ran the tree and global route stages with ``CLOCK_TRUNK=1`` and four threads, in a work area of its own.

Each stage's database was timed in a session of its own for each corner, with the flow constraints read again against the built tree, placement estimates at the tree stage and global route estimates (from the stage's route guides) at global route. Arrivals are taken midway between early and late. A partition's registers lie between its pin's arrival plus its view's minimum and plus its maximum clock tree path at the pin's slew, and the flat insertion and the skew across the hierarchy are taken over those bounds and the top's own registers. Hold buffers are the instances named ``holdN`` in the stage's database.

Changes to the trunk
~~~~~~~~~~~~~~~~~~~~

The first run (``top_trunk_268_first``) was made on the placement before the pin clearance change, and is compared with that placement's stock stages.

The frame clock gate (``u_framing.u_frame_gate.u_cell``) was left in the west band, 62 um from its tap on the ring's west arm. Its group was centred at 546.0 ps (slow corner) against 471.6 ps for the register tree, so it set the aim of the balance, and every partition's pin was delayed to 296 to 316 ps at global route, over the trunk's 280 ps. The gate was moved beside its tap, which brought its group to 509.1 ps.

The top's 2,632 other registers hung on one tree from the ring's south-west corner. At the tree stage they spread over 15 ps, and at global route over 70 ps (slow corner, 488.5 to 558.9 ps). The same database timed with placement estimates gave the tree stage's figures within 0.1 ps, so the spread comes from the long wires, which the tree builder and the balance priced by placement estimates. The stock tree shows the same effect, from 40 to 76 ps. The registers now hang on four trees, one from each corner of the ring, each taking the registers nearest to it and each with its own delay line.

The frame gate's 368 registers still spread over the whole die from one gate, and at global route they came 25 to 40 ps after the four register trees (``top_trunk_268_four``, on the current placement). The gate is now copied at every ring corner whose registers it clocks, each copy with the same enables and a tap of its own beside it, and each copy clocks the gated registers nearest to its corner.

================================ =============== =============== ===============
Global route, earlier placement  Stock           Trunk, first    Trunk, four
                                                                 trees
================================ =============== =============== ===============
skew across the hierarchy SS/FF  104.0/59.7      119.4/71.3      98.1/56.9
flat insertion, latest SS        498.1           598.5           513.0
hold buffers                     4,110           5,203           4,077
hold WNS SS/FF                   22.3/0.5        -55.3/-55.5     -5.1/-20.9
================================ =============== =============== ===============

On the current placement, the four register trees with a single gate gave a skew across the hierarchy of 88.8 and 51.6 ps (SS and FF), setup -16.6 ps (TNS -215.6 ps) and 4,290 hold buffers at global route. With the gate copies these became the figures below.

Results
~~~~~~~

Figures in ps, at the slow (SS) and fast (FF) corner:

================================= ================== ================== ================== ==================
Figure                            Stock, tree        Trunk, tree        Stock, global      Trunk, global
================================= ================== ================== ================== ==================
partition pins, SS                203.8 to 210.8     230.9 to 249.1     212.8 to 232.4     241.4 to 258.2
top registers min/mean/max, SS    399.1/414.3/446.2  435.5/447.4/460.0  428.9/457.2/499.0  448.5/463.1/486.3
flat insertion, latest, SS/FF     462.1/277.0        488.7/299.9        499.0/289.1        497.7/303.5
skew across the hierarchy, SS/FF  71.8/56.4          71.3/56.5          99.7/59.3          74.3/57.2
partition tree, SS (view)         253.9              247.7              254.2              247.6
setup WNS/TNS, SS                 -16.8/-595.0       -13.3/-549.6       -9.5/-41.2         1.1/0.0
hold WNS, SS/FF                   25.9/-3.3          21.1/2.4           26.1/3.4           10.5/-13.0
hold buffers                      2,385              2,543              3,200              3,690
cells                             24,877             25,035             27,261             27,786
================================= ================== ================== ================== ==================

Setup at the fast corner is met in every stage of both runs. The trunk has 66 delay buffers, with EQ3's tap setting the aim at 481.0 ps.

Both trees meet the 650 ps insertion, the 120 ps skew across the hierarchy, the trunk's 280 ps and the partition tree's 320 ps. At global route the trunk's skew across the hierarchy is lower by 25.4 ps (SS) and 2.1 ps (FF), and it meets setup where the stock top misses by 9.5 ps on the boundary outputs ``decision_data``. It is worse on two targets:

- hold buffers, 3,690 against 3,200,
- hold at the fast corner, missed by 13.0 ps (TNS -152.2 ps) on ``u_framing.input_frame[241]``, ``[271]``, ``[275]`` and others, where the stock top meets it.

Most hold buffers in both runs end at the top's own registers, and few at the partitions' pins. At global route 473 hold buffer chains end in ``u_framing`` and 342 in ``u_window`` with the trunk, against 365 and 208 with the stock tree, and at the tree stage 180 end in ``u_window`` against 25. Neighbouring stages of a window copy can sit on two corner trees, and then each side's delay line is clock path that the other does not share. In this path at the tree stage (fast corner) the common path ends at ``west_arm_1``, and the launch is clocked 52 ps before the capture:

::

  246.6 ^ u_window.g_copy[3].window_w1[70]$_SDFF_PP0_/CLK   clock_late_root_1 tree, early
  298.4 ^ u_window.g_copy[3].window_w2[70]$_SDFF_PP0_/CLK   clock_late_root_2 tree, late
  -15.6   clock reconvergence pessimism
    7.4   slack (MET), after hold repair

The trunk does not beat the stock tree on every target, so ``CLOCK_TRUNK`` stays 0.

Trials that were dropped
~~~~~~~~~~~~~~~~~~~~~~~~

Each register took the corner tree nearest the middle of its module (its name less the last field), so that a pipeline would stay on one tree. At global route this gave 3,847 hold buffers, setup -19.5 ps (TNS -314.5 ps) and a skew across the hierarchy of 75.7 and 55.1 ps, worse than the trunk above on hold and setup.

What was not checked
~~~~~~~~~~~~~~~~~~~~

Neither run was routed in detail by this comparison, so no routed figures and no flat clock report (``clock-tree-flat``, on routed or estimated views) exist for the trunk. The flat timing with the partitions' netlists was not run. The hold buffers added at global route were not traced path by path, a balance at both corners was not tried, and the balance still works on placement estimates. The fast-corner hold misses were left to the routed repair, which did not run. The gate copies were not put through the equivalence check.
