Top placed on the partitions' abstracts
=======================================

The partitions of ``arm_209_place`` were written as abstracts and the top was placed on them. Each partition has a LEF and one Liberty view for each corner (slow, typical and fast), taken from its placed database. Every view is written in a session that loads its own corner alone, from the partition's flow constraints read with ``no_driving_cell`` set, so that no view carries the driving cell of the inputs. With the variable set, an input port's slew in the partition reads 0.0 ps instead of 12.3 ps. The files lie in each partition's build folder as ``<level>.lef`` and ``<level>_<corner>.lib``, where the top's flow and its sign-off configuration read them.

The top synthesizes with the partitions as black boxes to 7,009 cells (1,174.6 um2 of its own).

Results
-------

======================== ============ ============ ========= ===========
Run (placed top)         WNS (ps)     TNS (ps)     Hold (ps) Utilization
======================== ============ ============ ========= ===========
``top_first``            -462.6       -378,781.7   5.5       84.2%
``top_floorplan_list``   -362.6       -233,885.1   7.0       84.2%
``top_on_abstracts``     -325.4       -180,668.1   7.0       84.2%
======================== ============ ============ ========= ===========

Hold is read with ideal clocks. Utilization counts the top's cells (1,772.1 um2), its taps (343.2 um2) and the five partitions (79,161.0 um2) over the core (96,510.9 um2). The top's own cells and taps fill 11.2% of the bands and channels (18,808 um2). The floorplan check passes at the top: channels and bands at most 12 um, every chain through the five partitions with four lockup latches, and no chain inverting end to end.

Fixes in the flow
-----------------

The scan stitch stopped on the first run, because the port buffer on ``scan_in`` stood between the port and EQ0's ``scan_in``, so the chain through the partitions was not seen. The stitch now follows the port buffer.

In ``top_first`` the floorplan's repair had sized 3,078 cells into barred ones (``NOR2xp67`` and ``INVxp33`` for the most part). The floorplan now bars those cells as the other steps do (``top_floorplan_list``).

``scan_out`` missed by 110 ps in ``top_first`` and by 86 ps in ``top_floorplan_list``. UPD's ``scan_out`` leaves its south edge about 150 ps after the clock and reaches the port at the east end of the south edge through nine buffers, against an output delay of half the period. At the top the stitch now keeps back the top flop nearest each ``scan_out`` port and puts it behind UPD, so that the hop from UPD is a full cycle. In ``top_on_abstracts`` ``scan_out`` meets with 34.4 ps.

What still fails
----------------

Every path under -35 ps but one starts at ``scan_en``, 58 register groups in all. The worst end at the partitions' pins:

================== ============
Endpoint           Slack (ps)
================== ============
``u_eq1/scan_en``  -325.4
``u_eq2/scan_en``  -316.7
``u_eq0/scan_en``  -304.1
``u_eq3/scan_en``  -270.1
``u_upd/scan_en``  -213.6
================== ============

The flow constraints give ``scan_en`` half the period at the top's port, and each partition again half the period at its own pin, whose view then carries the partition's tree as a setup time of 280 to 300 ps. With the top's tree between them, the two levels ask for more than a period. The views come from placed partitions with ideal clocks, so each partition's insertion delay (320 ps in the plan) will still come off these setup times once the trees are built. The integration notes (section Port timing) give the scan ports a budget in shift alone (5 ns), and both sign-off modes hold ``scan_en`` constant, so these paths matter only to repair. The constraints were left as they are. An input delay of 0.2 of the period on ``scan_en`` in ``luteq_upd``'s flow constraints was tried against the early sign-off, which still passed its 20 constraint items, and the file was then restored.

``config_out_ready`` to ``u_config.out_word`` misses by 67.0 ps: 390 ps of input delay, 140 ps of logic, 92 ps of buffers and 103 ps of wire. Over the three placements its slack moved between -107 ps and better than -35 ps, so the engine needs ``config_out_ready`` registered, or less logic behind it, to hold at 709 ps.
