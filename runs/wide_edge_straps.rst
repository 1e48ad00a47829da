Supply straps at the wide arm's row ends
========================================

The wide equalizer failed static drop at sign-off in run ``make signoff`` at commit ``7f6d44a`` (record Sign-off on the 268 um die), with 0.617% on VDD against 0.5%. The drop map was below 1.5 mV everywhere but at the left ends of the row segments right of the memories of slices 3 and 7::

  drop/VDD 0.61671 % (at most 0.5), 4.32 mV at memory_clock_tap_9 (65.934, 26.19)

Cause
-----

The rows are cut 1.08 um from each memory. The M5 straps stand at a fixed pitch of 2.976 um, so where a row segment starts or ends the nearest strap may cover the rails only in part. At x = 65.61 um the VDD strap overlapped the rails by 0.15 um and got a via to M2 on one row of nine, so those rails were fed from the next strap, 2.9 um in. A memory's clock tap and a leaf buffer of the tree stand at that end. Counted over the floorplan's DEF (each row end at a memory against the nearest full M2 to M5 via of each net), the worst distance was 2.93 um on VDD and 2.44 um on VSS. A different strap offset alone brought the worst of the ten ends only to 2.57 um, since the segments' ends fall at five different phases of the pitch.

Fix
---

The grid script now gives every row end at a memory a strap pair of its own, 0.05 um inside the rows, stepped inward until it clears the regular pairs by 0.144 um. An end that already has a regular pair wholly within 1.2 um gets none. The setting is ``EQ_EDGE_STRAPS`` in the wide outline's flow settings; the tall outline, which passed with 0.315%, is unchanged. The floorplan stage reports nine pairs added. The worst distance from a row end at a memory to a full via fell to 1.48 um on either net.

Results
-------

The wide arm was laid out again from synthesis (four threads) and signed off whole (``signoff run signoff/luteq_eq_wide.toml -j 6``, commit ``376dc25`` less its pending row).

====================================== ================= =================
Wide equalizer                         Before (7f6d44a)  After (376dc25)
====================================== ================= =================
static drop VDD, sign-off              0.617%            0.179%
static drop VSS, sign-off              0.424%            0.189%
setup at SS, sign-off                  +3.1 ps           +9.7 ps
hold at FF, sign-off                   +9.5 ps           +9.1 ps
setup at SS, flow                      +1.8 ps           +5.3 ps
router violations                      0                 0
skew within the partition at SS        65.5 ps           49.7 ps
====================================== ================= =================

The skew comes from the clock tree check on the partition alone, with sign-off's parasitics (``make clock-tree`` with the wide partition only). The new pairs moved the memory buffers, which snap to the nearest pair. The run failed only on the stale pending row and on the recorded figures (cell area 3,536.2 against 3,616.8 um2), which a recording run renews.

Not checked here: the tall and update partitions, which are unchanged, and the top on the new abstract, which is covered by the next whole sign-off.
