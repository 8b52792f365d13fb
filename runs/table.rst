Run table
=========

Placed figures are before the clock tree, with ideal clocks; hold is before
repair. Routed figures are sign-off's, on the extracted layout. Clock-tree
figures are the flow's own, with estimated parasitics.

.. list-table::
   :header-rows: 1

   * - Commit
     - Level, revision
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS SS / FF (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - e812f17
     - pool_slice, base
     - detailed placement
     - -3.2
     - -30.1
     - -7.3 / -11.7
     - not routed
     - not routed
     - 3,010
     - 03-placement
   * - e812f17
     - pool_slice, final
     - detailed placement
     - -5.9
     - -65.6
     - -9.5 / -11.0
     - not routed
     - not routed
     - 3,413
     - 03-placement
   * - e812f17
     - resolve_engine, base, 4 lanes
     - detailed placement
     - -3.0
     - -7.9
     - -9.0 / -9.1
     - not routed
     - not routed
     - 7,054
     - 01-first-synthesis
   * - e812f17
     - perentie_tbr, base, 4 lanes
     - detailed placement
     - -4,143.8
     - -4,143.8
     - +10.4 / +1.2
     - not routed
     - not routed
     - 3,533
     - 03-placement (failed)
   * - 79335ac
     - resolve_engine, base
     - detailed placement
     - -1.2
     - -1.2
     - -8.8 / -9.0
     - not routed
     - not routed
     - 6,068
     - 03-placement
   * - 79335ac
     - perentie_tbr, base
     - detailed placement
     - +4.6
     - 0
     - +10.5 / +1.2
     - not routed
     - not routed
     - 3,365
     - 03-placement
   * - 0cb84bc
     - pool_slice, base
     - routed, GDS, sign-off OPEN
     - -66.3
     - -5,578
     - -6.9 / -2.1
     - 0
     - 0
     - 3,300
     - 04-first-full-pass
   * - 0cb84bc
     - resolve_engine, base
     - routed, GDS, sign-off OPEN
     - -5.4
     - -45.8
     - -33.5 / -13.4
     - 0
     - 0
     - 6,877
     - 04-first-full-pass
   * - f5ea8ee
     - perentie_tbr, base
     - clock tree; global route did not converge
     - -310.6
     - -7,458
     - +6.8 / +4.9
     - overflow
     - not routed
     - 4,313
     - 04-first-full-pass
   * - ca902f4
     - pool_slice, final
     - detailed placement
     - -53.1
     - -1,178
     - -9.5 / -11.0
     - not routed
     - not routed
     - 3,490
     - 04-first-full-pass
   * - ca902f4
     - resolve_engine, final
     - detailed placement
     - +0.7
     - 0
     - -9.5 / -9.2
     - not routed
     - not routed
     - 6,299
     - 04-first-full-pass
   * - ca902f4
     - perentie_tbr, final
     - detailed placement (placed partition views)
     - +9.6
     - 0
     - +13.5 / +1.3
     - not routed
     - not routed
     - 3,346
     - 04-first-full-pass
   * - 3e00d54
     - pool_slice, base (new outline)
     - routed, GDS, sign-off OPEN
     - -48.9
     - -409
     - +1.9 (worst of SS and FF)
     - 0
     - 0
     - 3,031
     - 06-rtl-freeze
   * - 3e00d54
     - resolve_engine, base (new outline)
     - routed, GDS, sign-off OPEN
     - -28.5
     - -1,125
     - -4.6 / -6.1
     - 0
     - 0
     - 6,597
     - 06-rtl-freeze
   * - 9adf413
     - pool_slice, final (new outline)
     - detailed placement
     - -25.4
     - -388
     - +11.2 / -11.2
     - not routed
     - not routed
     - 3,136
     - 06-rtl-freeze
   * - 9adf413
     - resolve_engine, final (new outline)
     - detailed placement
     - -2.5
     - -7
     - +11.2 / -0.4
     - not routed
     - not routed
     - 5,861
     - 06-rtl-freeze
   * - 9adf413
     - perentie_tbr, final
     - detailed placement (placed partition views)
     - +3.7
     - 0
     - +13.3 / +1.2
     - not routed
     - not routed
     - 3,298
     - 06-rtl-freeze
   * - 9adf413
     - perentie_tbr, base
     - clock tree
     - -68.7
     - -12,254
     - +8.6 / +7.9
     - not routed
     - not routed
     - 3,932
     - 06-rtl-freeze
   * - a77d97f
     - perentie_tbr, base
     - global route (CUGR); detailed route unfinished
     - -232.0
     - -62,931
     - -95.7 / -146.7
     - 572
     - 527 after two optimization passes (unfinished)
     - 3,954
     - 06-rtl-freeze
   * - 6c5e5b8
     - pool_slice, base
     - routed, signed off OPEN
     - -27.5
     - -90.3
     - -15.0 / -17.5
     - 0
     - 0
     - 3,024
     - 08-top-routing
   * - 6c5e5b8
     - resolve_engine, base
     - routed, signed off OPEN
     - -19.7
     - -292.9
     - -23.8 / -8.1
     - 0
     - 0
     - 6,689
     - 08-top-routing
   * - 6c5e5b8
     - perentie_tbr, base
     - routed, sign-off FAIL
     - -186.2
     - -3,555
     - -77.5 / -86.0
     - 1,346 (CUGR)
     - 3 routing, 2,318 M4.W.3
     - 3,754
     - 08-top-routing
   * - efe5198
     - pool_slice, base
     - routed, repair stage, sign-off OPEN
     - -68.9
     - -1,608
     - +8.0 (worst corner)
     - 0
     - 0
     - 3,037
     - 09-partition-closure
   * - a75a63e
     - pool_slice, final
     - routed, repair stage, sign-off OPEN (equivalence fails)
     - -14.4
     - -55
     - -12.1 at FF
     - 0
     - 0
     - 3,429
     - 09-partition-closure
   * - b12d538
     - perentie_tbr, base (scratch: new slice view, old resolve view)
     - global route
     - -0.5
     - -0.5
     - +3.8 / +1.3
     - 35 (CUGR)
     - not routed
     - 4,109
     - 11-top-clock
   * - a75a63e
     - resolve_engine, base
     - routed, repair stage, sign-off (see record)
     - -29.2
     - -857
     - -14.5 at SS
     - 0
     - 0
     - 6,220
     - 09-partition-closure
   * - 07003f0
     - pool_slice, base
     - routed, repair stage, sign-off OPEN
     - -30.0
     - -3,611
     - +5.5 (worst corner)
     - 0
     - 0
     - 3,021
     - 13-partition-clock-groups
   * - 07003f0
     - pool_slice, final
     - routed, repair stage, sign-off OPEN
     - -6.3
     - -51
     - -6.2 at FF
     - 0
     - 0
     - 3,412
     - 13-partition-clock-groups
   * - 2eee08f, repair stage f55e025
     - resolve_engine, base
     - routed, repair stage, sign-off OPEN
     - -33.5
     - -1,710
     - -1.3 at FF
     - 0
     - 0
     - 6,255
     - 13-partition-clock-groups
   * - f55e025
     - pool_slice, final
     - routed, repair stage, sign-off OPEN
     - +0.7
     - 0
     - -10.8 at FF
     - 0
     - 0
     - 3,408
     - 13-partition-clock-groups
   * - d6fbe87, constraints 687b086
     - pool_slice, final
     - routed, repair stage (swaps), sign-off PASS
     - +1.2
     - 0
     - +9.9 at FF
     - 0
     - 0
     - 3,328
     - 15-port-environment-and-repair
   * - d6fbe87, constraints 687b086
     - pool_slice, base
     - routed, repair stage (swaps), sign-off OPEN
     - -45.3
     - -130
     - pass
     - 0
     - 0
     - 3,011
     - 15-port-environment-and-repair
   * - 7777439, repair stage 687b086
     - resolve_engine, base
     - routed, repair stage (kept), sign-off FAIL (port skew)
     - pass
     - 0
     - pass
     - 0
     - 0
     - 6,163
     - 15-port-environment-and-repair
   * - 8b1da88, final views ce455c2
     - perentie_tbr, base
     - routed, no repair stage, sign-off FAIL
     - -34.7
     - -82
     - -17.7 / -10.0
     - 46 (CUGR)
     - 2 routing, 2,444 M4.W.3 over SRAMs
     - 3,983
     - 15-port-environment-and-repair
   * - 075a48e
     - pool_slice, base
     - routed, repair stage (kept), sign-off OPEN
     - -31.2
     - -50
     - pass
     - 0
     - 0
     - 2,988
     - 16-scan-clock-and-branch-sinks
   * - 5b6445f
     - resolve_engine, final
     - routed, repair stage (kept), sign-off FAIL (port skew)
     - pass
     - 0
     - pass
     - 0
     - 0
     - 6,352
     - 16-scan-clock-and-branch-sinks
   * - 075a48e
     - resolve_engine, base
     - routed, repair stage (kept), sign-off PASS
     - +7.5
     - 0
     - pass
     - 0
     - 0
     - 6,175
     - 16-scan-clock-and-branch-sinks
   * - 075a48e, partitions d6fbe87 and 7777439
     - perentie_tbr, base
     - routed, repair stage stopped, sign-off FAIL (levels)
     - -13.2
     - -18
     - -9.5 / -11.8
     - 9 (CUGR)
     - 2 routing, 2,318 M4.W.3 over SRAMs
     - 4,011
     - 16-scan-clock-and-branch-sinks
   * - bce9cc7
     - pool_slice, base
     - routed, repair stage (219 cells), sign-off PASS
     - +8.0
     - 0
     - pass
     - 0
     - 0
     - 2,993
     - 17-gate-roots-and-incremental-repair
   * - 075a48e (clock), 543a197 (repair)
     - resolve_engine, final
     - routed, repair stage (kept), sign-off PASS
     - +13.9
     - 0
     - pass
     - 0
     - 0
     - 6,354
     - 17-gate-roots-and-incremental-repair
   * - 091377f (swap stage a404ee3), partitions d6fbe87 and 075a48e
     - perentie_tbr, final
     - routed, repair stage (one round), sign-off FAIL (electrical, DRC tool row)
     - +1.0
     - 0
     - +3.0 / +7.9
     - 0 (CUGR)
     - 0 routing, 2,250 M4.W.3 over SRAMs
     - 4,039
     - 17-gate-roots-and-incremental-repair
   * - 075a48e (routing), 2fdc5bc (repair, two rounds), partitions bce9cc7 and 075a48e
     - perentie_tbr, base
     - routed, repair stage (two rounds), sign-off FAIL (macros; levels row left in)
     - +1.0
     - 0
     - +11.0 / +5.1
     - 9 (CUGR)
     - 0 routing, 2,318 M4.W.3 over SRAMs
     - 4,041
     - 17-gate-roots-and-incremental-repair
   * - bce9cc7 (layout), 4ca22e4 (sign-off with the slice's own bench)
     - pool_slice, base
     - routed, sign-off PASS, release PASS
     - +8.0
     - 0
     - +30.0 / +12.1
     - 0
     - 0
     - 2,993
     - 18-input-limits-and-detour-repeaters
   * - d6fbe87 (layout), 4ca22e4 (sign-off with the slice's own bench)
     - pool_slice, final
     - routed, sign-off PASS, release PASS
     - +1.2
     - 0
     - +30.9 / +9.9
     - 0
     - 0
     - 3,328
     - 18-input-limits-and-detour-repeaters
   * - 390c2ba, partitions bce9cc7 and 075a48e
     - perentie_tbr, base
     - routed, repair stage (three rounds), sign-off FAIL (pending rows and a stale slice run only; flat hold -1.8 ps at FF)
     - +3.5
     - 0
     - +26.8 / +6.3
     - 5 (CUGR)
     - 0 routing, 2,318 M4.W.3 over SRAMs
     - 4,093
     - 18-input-limits-and-detour-repeaters
   * - 69e319c, repair a16f3df (five rounds), partitions bce9cc7 and 075a48e
     - perentie_tbr, base
     - routed, repair stage (five rounds), sign-off FAIL (electrical, IR at VSS, DRC tool row)
     - +3.5
     - 0
     - +26.8 / +4.2
     - 5 (CUGR)
     - 0 routing, 2,400 M4.W.3 over SRAMs
     - 4,117
     - 18-input-limits-and-detour-repeaters
   * - 69e319c, repair 238a797 (seven rounds), partitions bce9cc7 and 075a48e
     - perentie_tbr, base
     - routed, repair stage (seven rounds), sign-off OPEN (DRC tool row only)
     - +3.5
     - 0
     - +26.8 / +4.9
     - 5 (CUGR)
     - 0 routing, 2,400 M4.W.3 over SRAMs
     - 4,119
     - 18-input-limits-and-detour-repeaters
   * - 69e319c, repair 238a797 (seven rounds), partitions d6fbe87 and 075a48e / 543a197
     - perentie_tbr, final
     - routed, repair stage (seven rounds), sign-off OPEN (DRC tool row only)
     - +1.7
     - 0
     - +23.8 / +5.3
     - 1 (CUGR)
     - 0 routing, 2,280 M4.W.3 over SRAMs
     - 4,106
     - 19-top-final-and-slice-workload
   * - ece8ba6 (reset pass 4163cb8), clean checkout
     - pool_slice, base
     - routed, repair stage, swap stage, sign-off PASS
     - +1.1
     - 0
     - +26.7 / +5.1
     - 0 (FastRoute)
     - 0
     - 2,975
     - 20-reset-pass-and-release-build
   * - ece8ba6 (reset pass 4163cb8), clean checkout
     - pool_slice, final
     - routed, repair stage, swap stage, sign-off PASS
     - +22.3
     - 0
     - +34.1 / +7.9
     - 0 (FastRoute)
     - 0
     - 3,317
     - 20-reset-pass-and-release-build
   * - ece8ba6 (reset pass 4163cb8), clean checkout
     - resolve_engine, base
     - routed, repair stage, swap stage, sign-off PASS
     - +7.9
     - 0
     - +11.4 / +10.4
     - 0 (FastRoute)
     - 0
     - 6,175
     - 20-reset-pass-and-release-build
   * - ece8ba6 (reset pass 4163cb8), clean checkout
     - resolve_engine, final
     - routed, repair stage, swap stage, sign-off PASS
     - +0.5
     - 0
     - +18.7 / +9.8
     - 0 (FastRoute)
     - 0
     - 6,397
     - 20-reset-pass-and-release-build
   * - ece8ba6 (reset pass 4163cb8), clean checkout, on its partitions
     - perentie_tbr, final
     - routed, repair stage (seven rounds), sign-off OPEN (DRC tool row only)
     - +2.7
     - 0
     - +18.7 / +5.6
     - 2 (CUGR)
     - 0 routing, 2,332 M4.W.3 over SRAMs
     - 4,120
     - 20-reset-pass-and-release-build
   * - ece8ba6 (stitcher c449186), clean checkout, on its partitions
     - perentie_tbr, base
     - routed, repair stage (seven rounds), sign-off OPEN (DRC tool row only)
     - +6.8
     - 0
     - +9.5 / +3.1
     - 74 (CUGR)
     - 0 routing, 2,318 M4.W.3 over SRAMs
     - 4,092
     - 21-scan-output-gates-and-tree-repeatability
   * - 3548730 from the tree on (slices rebuilt), clean checkout
     - pool_slice, base
     - routed, repair stage, swap stage, sign-off PASS
     - +0.03
     - 0
     - +28.5 / +4.6
     - 0 (FastRoute)
     - 0
     - 2,975
     - 21-scan-output-gates-and-tree-repeatability
   * - 3548730 from the tree on (slices rebuilt), clean checkout
     - pool_slice, final
     - routed, repair stage, swap stage, sign-off PASS
     - +21.1
     - 0
     - +34.6 / +8.0
     - 0 (FastRoute)
     - 0
     - 3,317
     - 21-scan-output-gates-and-tree-repeatability
   * - 3548730 (gated scan outputs), clean checkout, on its partitions
     - perentie_tbr, final
     - routed, repair stage (seven rounds), sign-off FAIL (port buffers on scan_out[15:12]; DRC tool row)
     - +3.0
     - 0
     - +15.7 / +2.3
     - 1 (CUGR)
     - 0 routing, 2,332 M4.W.3 over SRAMs
     - 4,118
     - 21-scan-output-gates-and-tree-repeatability
   * - ece83b8 from global routing (port buffers), clean checkout, on its partitions
     - perentie_tbr, final
     - routed, repair stage (seven rounds), sign-off OPEN (DRC tool row only)
     - +2.6
     - 0
     - +17.5 / +3.1
     - 1 (CUGR)
     - 0 routing, 2,332 M4.W.3 over SRAMs
     - 4,115
     - 21-scan-output-gates-and-tree-repeatability
   * - 05fb460 (RTL 1978699), clean checkout
     - pool_slice, base
     - routed, repair stage, swap stage, sign-off PASS (scan_en at three quarters of the period)
     - +5.7
     - 0
     - +28.5 / +11.2
     - 0 (FastRoute)
     - 0
     - 3,007
     - 22-rtl-repairs-and-scan-enable-timing
   * - 05fb460 (RTL 1978699), clean checkout
     - pool_slice, final
     - routed, repair stage, swap stage, sign-off PASS (scan_en at three quarters of the period)
     - +20.6
     - 0
     - +34.4 / +8.0
     - 0 (FastRoute)
     - 0
     - 3,317
     - 22-rtl-repairs-and-scan-enable-timing
   * - 05fb460 (RTL 1978699), clean checkout
     - resolve_engine, final
     - routed, first repair round; stopped (shift mode setup -269.8 ps, scan_en to a scan enable)
     - not signed off
     - not signed off
     - not signed off
     - 0 (FastRoute)
     - not signed off
     - not signed off
     - 22-rtl-repairs-and-scan-enable-timing
   * - 7da69d1 (scan_en at half the period), clean checkout
     - pool_slice, base
     - routed, repair stage, swap stage, sign-off FAIL (sdc: scan_en's port budget), then PASS with c1432da
     - +7.1
     - 0
     - +30.5 / +10.5
     - 0 (FastRoute)
     - 0
     - 3,007
     - 22-rtl-repairs-and-scan-enable-timing
   * - 7da69d1 (scan_en at half the period), clean checkout
     - pool_slice, final
     - routed, repair stage, swap stage, sign-off FAIL (sdc: scan_en's port budget), then PASS with c1432da
     - +20.2
     - 0
     - +34.5 / +8.0
     - 0 (FastRoute)
     - 0
     - 3,317
     - 22-rtl-repairs-and-scan-enable-timing
   * - 7da69d1 (scan_en at half the period), clean checkout
     - resolve_engine, base
     - routed (detailed routing kept), repair stage, swap stage, sign-off PASS with c1432da
     - +5.8
     - 0
     - +13.6 / +8.7
     - 0 (FastRoute)
     - 0
     - 6,149
     - 22-rtl-repairs-and-scan-enable-timing
   * - 7da69d1 (scan_en at half the period), clean checkout
     - resolve_engine, final
     - routed (detailed routing kept), repair stage, swap stage, sign-off PASS with c1432da
     - +3.5
     - 0
     - +17.7 / +9.4
     - 0 (FastRoute)
     - 0
     - 6,336
     - 22-rtl-repairs-and-scan-enable-timing
   * - 896985e, clean checkout, empty build folder
     - pool_slice, base
     - routed, repair stage, swap stage, sign-off PASS
     - +0.5
     - 0
     - +26.8 / +4.1
     - 0 (FastRoute)
     - 0
     - 2,975
     - 23-partitions-rebuilt-and-top-started
   * - 896985e, clean checkout, empty build folder
     - pool_slice, final
     - routed, repair stage, swap stage, sign-off PASS
     - +20.5
     - 0
     - +33.9 / +7.7
     - 0 (FastRoute)
     - 0
     - 3,317
     - 23-partitions-rebuilt-and-top-started
   * - 896985e, clean checkout, empty build folder
     - resolve_engine, base
     - routed, repair stage, swap stage, sign-off PASS (as record 22)
     - +5.8
     - 0
     - +13.6 / +8.7
     - 0 (FastRoute)
     - 0
     - 6,149
     - 23-partitions-rebuilt-and-top-started
   * - 896985e, clean checkout, empty build folder
     - resolve_engine, final
     - routed, repair stage, swap stage, sign-off PASS (as record 22)
     - +3.5
     - 0
     - +17.7 / +9.4
     - 0 (FastRoute)
     - 0
     - 6,336
     - 23-partitions-rebuilt-and-top-started
   * - 896985e, clean checkout, on the partitions above
     - perentie_tbr, base
     - global route (CUGR, 79 wire overflow), flow's estimate; not recorded
     - +15.3
     - 0
     - +19.7 / +6.3
     - 79 (CUGR)
     - not routed
     - 4,211
     - 23-partitions-rebuilt-and-top-started
   * - 896985e, clean checkout, on the partitions above
     - perentie_tbr, final
     - global route (CUGR, 29 wire overflow), flow's estimate; detailed route unfinished; not recorded
     - -3.6
     - -6.8
     - +17.5 / +5.5
     - 29 (CUGR)
     - 8,151 after the first pass (unfinished)
     - 4,214
     - 23-partitions-rebuilt-and-top-started
   * - b2f1264 (bench of 31a14e2), clean checkout of record 23
     - resolve_engine, base
     - sign-off again on the same layout (its bench carries the top's RTL), PASS
     - +5.8
     - 0
     - +13.6 / +8.7
     - 0 (FastRoute)
     - 0
     - 6,149
     - 24-top-rebuilt-on-repaired-rtl
   * - b2f1264 (bench of 31a14e2), clean checkout of record 23
     - resolve_engine, final
     - sign-off again on the same layout, PASS
     - +3.5
     - 0
     - +17.7 / +9.4
     - 0 (FastRoute)
     - 0
     - 6,336
     - 24-top-rebuilt-on-repaired-rtl
   * - 2a8b37f (RTL 4a2648b), clean checkout of record 23, on its partitions
     - perentie_tbr, base
     - routed, repair stage (seven rounds), swap stage, sign-off OPEN (DRC tool row only)
     - +6.3
     - 0
     - +20.6 / +9.4
     - 75 (CUGR)
     - 0 routing, 2,370 M4.W.3 over SRAMs
     - 4,330
     - 24-top-rebuilt-on-repaired-rtl
   * - df470c0 (RTL 4a2648b, flow 2a8b37f with the hold buffer stage), clean checkout of record 23, on its partitions
     - perentie_tbr, final
     - routed, repair stage (seven rounds), swap and hold buffer stages, sign-off OPEN (DRC tool row only)
     - +13.3
     - 0
     - +21.0 / +1.6
     - 45 (CUGR)
     - 0 routing, 2,506 M4.W.3 over SRAMs
     - 4,116
     - 24-top-rebuilt-on-repaired-rtl
