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
