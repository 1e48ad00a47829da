Top on the routed partitions
============================

The partitions of ``route_final`` were written as routed abstracts and the top was placed, given its clock tree and routed on them. Each timing view now comes from the partition's extracted layout with propagated clocks, one corner a session, and carries the partition's clock tree as insertion delay. At the slow corner that is 316 to 371 ps for ``luteq_eq_wide``, 310 to 356 ps for ``luteq_eq_tall`` and 215 to 269 ps for ``luteq_upd`` (from a sharp to a slow clock edge at the pin). Each LEF blocks the layers that its partition routes on, so the top routes over the equalizers on M6 and M7 and over UPD on M7 alone.

The flow constraints of the top give ``scan_en`` an input delay of 0.2 of the period, where the partitions keep half of it. ``scan_en`` is static through capture, and shift is timed by the shift-mode sign-off at 10 ns.

Clock tree
----------

The tree is the stock one, not the planned trunk along the west band and the south-west seam. The builder balances each partition's clock pin against the insertion delay of its view and the top's own registers against the mean of both, with a skew limit of 80 ps, the non-default rule on the nets above the leaves and clock wires estimated on M5. The first tree was built while ``luteq_eq_wide`` still had its placed view, whose clock pin carries no insertion delay and the load of every register behind it: the pins of EQ1 and EQ3 were clocked 352 to 415 ps after the corner pin with a slew of 439 ps, against 113 to 140 ps for the other equalizers. With the routed view of every partition (run ``top_route``, extracted, slow corner):

======================== ==================
Pin or group             Clock arrival (ps)
======================== ==================
``u_eq0`` to ``u_eq3``    214.6 to 226.9
``u_upd``                 296.7
top registers             485.3 to 520.9 (mean 502.7)
======================== ==================

Arrivals are the mean of early and late. Adding each partition's own tree (``route_final``: 247 to 309 ps in ``luteq_eq_tall``, 200 to 232 ps in ``luteq_upd``) puts every register of the hierarchy between about 460 and 540 ps from the corner pin, within the 650 ps of insertion and the 120 ps of skew across the hierarchy. This sum leaves out the OCV of the unshared clock paths, and flat timing across the levels was not run. The tree builder itself reports a skew of 126 ps against its limit of 80 ps.

Routing
-------

The global route overflowed on 1 to 4 tracks. The first detailed route left one short, on the boundary net from EQ2's ``boundary_last_out[0]`` to EQ3, whose M5 pin at EQ2's north edge stood under a VDD strap of the channel on the same track, with the M6 strap along the edge above it:

::

  Short  srcs: net:_03942_ net:VDD
  bbox = (297.3970, 218.9440) - (297.4660, 218.9760) on Layer M6
  SW VDD M5 297336 219096 297456 226013 shape=STRIPE

The router could not mend it in an incremental route either. Taking that strap piece out with its vias let the top route with no violations, but cut the rails of the whole channel between EQ2 and EQ3 off VDD (24 pieces, 44,149 cell pins), so that channel's rails hung on this one strap. The grid now cuts such a strap back to 1 um from the pin instead, with only the vias of the part taken off, and the check of the grid's connectivity passes on it.

The reset, configuration and scan pins were spread over the whole south edge, while the configuration engine sits in the channel below UPD, and its ports reached the pins through up to five buffers (``config_out_data[31]``, -48 ps). They now gather between 90 and 160 um along that edge. The worst configuration path then came out at -29 ps in one routing (``top_route_strap_removed``) and at -85 ps in the next of the same placement and tree (``top_route``), against -76 ps before, so the gain is not established.

Results
-------

=============================== ============ ============ ========== ========== ===========
Run                             Setup (ps)   TNS (ps)     Hold (ps)  Violations Note
=============================== ============ ============ ========== ========== ===========
``top_on_abstracts`` (placed)   -325.4       -180,668.1   7.0        (none)     placed views
``top_route_spread`` (placed)   -166.9       -7,411.9     0.9        (none)     ideal clocks
``top_route_spread``            -140.2       -4,579.5     9.0        1          pins spread
``top_route`` (placed)          -113.8       -3,331.3     4.9        (none)     ideal clocks
``top_route_strap_removed``     -126.0       -3,355.1     7.3        0          grid cut off
``top_route``                   -145.6       -5,931.6     5.8        0          final
=============================== ============ ============ ========== ========== ===========

Setup is the slow corner, with extracted wires once routed, and hold the worse of the two corners. ``top_route`` ran ``make place-luteq final-luteq PNR_CORES=8``, with the partitions' views held as they were. The placed figures of ``top_on_abstracts`` and ``top_route_spread`` differ in two ways at once: the routed views and the input delay of ``scan_en``.

What still fails
----------------

The worst endpoints are ``scan_en`` and ``scan_in`` pins of the partitions (``u_eq0/scan_en`` first). The clock gates inside each equalizer are clocked about 100 ps after its clock pin, well before its registers, so ``scan_en`` must reach an equalizer about when its clock pin does. Both sign-off modes hold ``scan_en`` constant, so these paths count only for repair.

In ``top_route`` 145 endpoints miss at the slow corner: 37 are ``scan_en`` and ``scan_in`` pins of the partitions, 7 are ``SE`` pins of the top's scan flops, and 101 lie in the configuration engine (worst -85.0 ps, -1,508 ps in all), on ``config_in_valid`` to ``u_config.config_in_ready`` and ``config_out_ready`` to ``u_config.out_word``. ``top_route_strap_removed`` had 80 such endpoints (worst -29.3 ps) from the same placement and tree; it ran on six threads and ``top_route`` on eight, and nothing else in its flow differed but the cut strap, so the engine's paths move by some 50 ps with the routing alone. In ``top_route_spread`` the input path had 390 ps of input delay, 280 ps of port buffer and logic, and a capture register clocked 54 ps before the reference register of the port budget. These are the paths that ``top_on_abstracts`` already named. They need ``config_out_ready`` and ``config_in_valid`` registered, or a top tree with less skew among the top's own registers.

The rails of the channel between EQ2 and EQ3 reach the mesh through a single strap, and the grid warns that no via could be put between the channel's M5 straps and the M6 strap along EQ2's north edge, so the channel grid needs its own look. The mesh on M8 and M9 stands as before. The final report of ``top_route`` computes the static drop with sources on the M9 straps under a bump grid of 50 um with 16 um bumps, VDD and VSS alternating (a pitch this flow assumes, since the plan gives none): 5.4 mV worst on VDD and 6.3 mV on VSS (1.9 and 2.4 mV on average). The partitions' views carry no power, so only the top's own cells draw current in it, and the figure is not the drop of the chip. The trunk of the plan, a drop analysis with the partitions' current, flat timing across the levels and the top's sign-off are open.
