Narrow equalizer arms
=====================

The equalizer arms are 53.5 um wide and 186.5 um long (53.5 + 8 + 125), so that the partitions start at the specification's 63% utilization on a 268 um die (design specification, section Floorplan). The first try at that width overflowed at the trial global route (run record "Outlines from the synthesized partitions"). This record covers the arrangements of the ten register-file copies and the port plan that were tried since, each placed with the placement repair and routed once with ``make route-check-LEVEL``. Overflow is the router's final congestion report in ``3_place_route.rpt``, timing is ``3_place_timing.rpt`` at SS, and utilization is the design area over the core at the floorplan (cells, taps and memories, after the scan swap and the tie repair).

Port plan
---------

In the tall outline every port but the boundary decisions to the next arm now lies on the inner edge, since the top can reach an arm over it on M6 and M7 and column A stands between the outer edge and the logic. In the wide outline the copies stand against the inner edge, so samples, decisions and control stay on the outer edge and enter the logic strip directly, and the updates and the refresh reach it over the copies on M5.

======================================== ================ ============================== ==============================
Ports                                    First try        Tall outline                   Wide outline
======================================== ================ ============================== ==============================
``update_*``, ``refresh_*``, ``clk``     inner edge       inner edge                     inner edge
``window_data``, ``decision_data``       outer edge       inner edge, beside the slices  outer edge
frame control, register bus, scan, reset outer edge       inner edge, middle of the arm  outer edge
from and to the previous arm             inner, 5.4 um    inner, 5.4 um from slice 0     inner, 30 um from slice 0
from and to the next arm                 far end, 5.4 um  far end, 30 um from outer edge far end, 5.4 um from outer edge
======================================== ================ ============================== ==============================

The tall outline's far end abuts the wide outline's inner edge beside its slice 0, and the wide outline's far end the tall one's inner edge, so the two offsets (``EQ_BOUNDARY_OFFSET`` and ``EQ_BOUNDARY_FAR_OFFSET``) are swapped between the outlines. At 5.4 um the tall outline's far pins would stand in front of column A. The tall outline's inner edge holds 527 pins, which take 101 um of its 186.5 um at the least pitch of four M4 tracks (0.192 um). ``EQ_SAMPLE_EDGE`` selects the edge of samples, decisions and control.

Tall arm
--------

Column A stands against the outer edge and column B after a pin strip, both with their pins facing east. Slice 2p has its copy in A and slice 2p+1 in B, pair p counted from the north. B is stacked in groups of 2, 1 and 2 (``EQ_INNER_GROUPS``). Copies inside a group stand 0.96 um apart, the least spacing that keeps their pins on M4 tracks. A's copies stand beside B's and are turned (MY or R180) so that their read pins face the nearer gap between B's groups.

Only A's lookup stages need to cross B: the read address, entry and enable (11 wires) and the captured correction (8 wires) of each copy, and the 72-wire write port once. That is 167 wires, fewer where neighbouring slices share pattern bits. The two gaps between B's groups are 5.28 um and 7.44 um high, which gives 619 tracks on M2 and M4 (27.8 and 20.8 tracks per um), so the crossing wires need about a quarter of them, within the half aimed at.

In run ``outer_columns`` the placer spread slice logic over the pin strip, and 603 nets crossed B, with the overflow over B and in its 0.96 um gaps. ``flow/scripts/lookup_region.tcl`` then makes the strip and A's side of the arm an exclusive region for A's lookup stages (the cells from the read data to the correction registers, and the write mask's tie cells, 520 cells in all). It also blocks M2 and M4 over the 0.96 um gaps and the core margins above and below B, so that crossing wires take the two gaps. With those, 139 nets cross B. The strip then held only the lookup stages, so it was narrowed from 5.4 um to 3.24 um, which lowered the density of the logic strip from about 63% to 58%. A soft blockage of 1.08 um in front of B's pins (``EQ_PIN_EDGE_KEEPOUT``) keeps the placer back from the pin escapes. What still overflows are single tracks, on M3 in front of B's pin edge, where each copy's 210 M4 pins turn onto vertical layers, and in the columns of the M5 supply straps, where the M2 to M5 via stacks leave one or two vertical tracks a gcell:

::

  run pin_keepout, 3_place_congestion.rpt: direction, capacity, usage, overflow, gcell (um)
  V 1 2 1 41.0400 59.8500 41.6100 60.4200      M5 straps at 41.06 to 41.47 and 41.54 to 41.95 um
  V 21 22 1 24.5100 119.1300 25.0800 119.7000  B's pins end at 23.05 um
  H 13 14 1 22.8000 74.6700 23.3700 75.2400    mouth of the lower gap in B


============================== ====================== ========== ===== === ===== == ===== ======== ======== ===========
Arrangement                    Run                    Width (um) M2    M3  M4    M5 Total WNS (ps) TNS (ps) Utilization
============================== ====================== ========== ===== === ===== == ===== ======== ======== ===========
outer columns, 5.4 um strip    ``outer_columns``      53.5       2,189 134 2,772 63 5,158 0        0        63.5%
and lookup region              ``lookup_region``      53.5       638   111 471   25 1,245 0        0        63.5%
ties in, narrow gaps blocked   ``crossing_blockages`` 53.5       69    463 79    63 674   0        0        63.5%
and 3.24 um strip              ``narrow_strip``       53.5       4     16  1     0  21    0        0        63.5%
and 1.08 um pin edge keepout   ``pin_keepout``        53.5       2     14  1     1  18    0        0        63.5%
2.16 um keepout                ``pin_keepout_2``      53.5       2     20  3     0  25    0        0        63.5%
B in groups of 3 and 2         ``single_gap``         53.5       46    236 62    38 382   0        0        63.5%
``narrow_strip`` at 58 um      ``narrow_strip_58``    58         2     29  1     3  35    0        0        57.0%
``narrow_strip`` at 61.5 um    ``narrow_strip_61``    61.5       0     72  2     26 100   0        0        52.7%
``pin_keepout`` at 61.5 um     ``pin_keepout_61``     61.5       0     11  0     1  12    -0.3     -0.3     52.7%
``pin_keepout`` at 66 um       ``pin_keepout_66``     66         0     23  2     0  25    0        0        47.8%
``pin_keepout``, straps halved ``half_straps``        53.5       1     6   1     0  8     0        0        63.5%
============================== ====================== ========== ===== === ===== == ===== ======== ======== ===========

``single_gap`` is the second arrangement: B in groups of 3 and 2 leaves one 11.8 um gap, in which 155 nets cross at about a quarter of its tracks. It overflowed more because the lookup wires of A's outer copies then run up to 100 um along the arm on M3, where the logic strip already carries the sample and tap broadcasts. Widening did not remove the last overflow either: at 58 um and 61.5 um the congestion stayed at B's pin edge.

Wide arm
--------

In the wide arm no wire runs along the arm under a copy, so everything that runs along it passes through the rows beside the copies. With the pairs against one edge that strip is 17.2 um high at 53.5 um. At run ``outer_pairs`` 489 to 708 nets cross a vertical cut through pairs 1 to 3 (most of them under 60 um long, plus the tap and sample broadcasts and the 72-wire write port), against 836 M2 and M4 tracks before the router's 25% reserve. The overflow lies in the strip over pairs 1 to 3 and along the core margin under the pairs, where the router detours what the strip cannot hold.

============================== ================== ========== ===== ===== ===== ===== ====== ======== ======== ===========
Arrangement                    Run                Width (um) M2    M3    M4    M5    Total  WNS (ps) TNS (ps) Utilization
============================== ================== ========== ===== ===== ===== ===== ====== ======== ======== ===========
pairs at the outer edge        ``outer_pairs``    53.5       2,022 1,499 2,268 777   6,566  0        0        63.1%
and samples on the outer edge  ``outer_samples``  53.5       2,485 3,417 2,739 1,820 10,461 -13.7    -35.7    63.1%
one copy a slice, outer edge   ``outer_singles``  53.5       4,758 7,875 5,579 5,184 23,396 0        0        63.5%
pairs at the inner edge        ``inner_pairs``    53.5       1,014 505   1,540 41    3,100  -17.3    -376.8   63.1%
``outer_pairs`` at 58 um       ``outer_pairs_58`` 58         484   99    446   23    1,052  0        0        56.8%
``outer_pairs`` at 61.5 um     ``outer_pairs_61`` 61.5       294   164   247   100   805    0        0        52.5%
``inner_pairs`` at 58 um       ``inner_pairs_58`` 58         388   141   641   1     1,171  0        0        56.8%
``inner_pairs`` at 61.5 um     ``inner_pairs_61`` 61.5       246   113   365   1     725    0        0        52.5%
``inner_pairs`` at 66 um       ``inner_pairs_66`` 66         337   83    436   2     858    0        0        47.6%
``inner_pairs``, straps halved ``half_straps``    53.5       1,319 46    1,680 8     3,053  0        0        63.1%
``inner_pairs`` up to M6       ``inner_pairs_m6`` 53.5       1     31    8     0     41     0        0        63.1%
============================== ================== ========== ===== ===== ===== ===== ====== ======== ======== ===========

With the samples on the outer edge the pairs' pins and the sample wires both climb into the strip through the gaps between pairs, which overflowed on M3 and M5 as well. Single copies halve the gaps and doubled every layer's overflow. Pairs against the inner edge, with samples and decisions entering the strip from the outer edge and the updates reaching the pairs over them on M5, halved the overflow of ``outer_pairs``, but it stays in the strip under pairs 1 to 3.

Width
-----

No arrangement routes both outlines without overflow at 53.5 um. The tall arm is within 18 tracks of it, all of them single tracks, and the wide arm is 3,100 tracks away at its best. The wide arm therefore decides the common width. Its overflow lies on M2 and M4 in the strip under pairs 1 to 3, where the along-arm traffic is greatest, and it falls slowly with the width: 3,100 tracks at 53.5 um, 1,171 at 58 um, 725 at 61.5 um and 858 at 66 um. Each micron of width adds a micron of strip, but the arm grows as well, and the placer keeps the logic near the ports and the copies' pins, so that the strip under the busy pairs stays crowded (``outline_inner_pairs_58_wide.png``). The worst columns lie at the M5 supply straps, whose via stacks to the M2 rails take M4 tracks, but with the straps at twice their pitch (``half_straps``, a diagnostic run with a changed copy of the grid script outside the repository) the overflow was the same, so the straps are not the cause.

With M6 open to the router (``inner_pairs_m6``, one track over on M6 besides the columns in the table) the same outline overflows on only 41 tracks, so the limit is the number of along-arm layers, not the width. The narrowest common width that routes on M1 to M5 lies above 66 um, where the utilization would be below 48%, and was not found.

The arrangement to keep is ``pin_keepout`` for the tall outline and ``inner_pairs`` for the wide one, which the configuration holds at 53.5 um. A rerun of that configuration gave the same figures. The wide outline reaches the placed setup target (-17.3 ps) but routes only with M6 along the arm. In that arrangement the wide arm's samples, decisions and control enter from the die band and its updates and refresh from the channel, so the top would not need M6 over the south and north arms for its own signals.

Pictures
--------

Each picture shows the placement with the memories (``make place-LEVEL``, from ``flow/scripts/picture.tcl``) beside or above the congestion of the trial route, drawn by ``flow/scripts/congestion_map.py`` from ``3_place_congestion.rpt`` (horizontal overflow red, vertical green, memories grey), and was scaled down with ImageMagick.

==================================== ===================================================
Picture                              Run
==================================== ===================================================
``outline_outer_columns_tall.png``   ``outer_columns`` (tall)
``outline_pin_keepout_tall.png``     ``pin_keepout`` (tall)
``outline_single_gap_tall.png``      ``single_gap`` (tall)
``outline_outer_pairs_wide.png``     ``outer_pairs`` (wide)
``outline_outer_singles_wide.png``   ``outer_singles`` (wide)
``outline_inner_pairs_wide.png``     ``inner_pairs`` (wide)
``outline_inner_pairs_58_wide.png``  ``inner_pairs_58`` (wide)
``outline_inner_pairs_m6_wide.png``  ``inner_pairs_m6`` (wide)
==================================== ===================================================

Not checked
-----------

- No run went past placement and the trial route. The exclusive region keeps repair and hold buffers out of the pin strip, so the hold buffers of A's copies (about 400 a copy) will need the region lifted or given to them before the clock tree.
- The floorplan check was not rerun. Its pin-side rules, the tall outline's column orientation and pin-edge clearance, and the wide outline's boundary-pin distance still describe the first plan and will fail on these outlines.
- The top was not rebuilt. In the tall arms samples, decisions, control, scan and reset moved to the inner edge, and the boundary pins of both outlines moved (table above).
- The floorplan check's utilization bands were left as they are, since every 53.5 um run lies inside them.
- No drop run was made for the narrow die.
