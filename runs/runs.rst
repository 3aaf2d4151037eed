Runs
====

One row per run that decided something. Timing is at SS with 5% OCV and
28 ps setup uncertainty. Figures that rest on the SRAMs' typical-only views
are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - 9684af9
     - all
     - synthesis
     - met (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - slice 4,042, kernel 4,638 (with SRAMs)
     - synth-first-count
   * - place-1
     - 9684af9
     - grd_slice
     - detailed placement
     - +27.1
     - 0
     - n/a
     - n/a
     - n/a
     - core 7,570
     - place-first
   * - place-1
     - 9684af9
     - grd_kernel
     - detailed placement
     - +12.1
     - 0
     - n/a
     - n/a
     - n/a
     - core 8,729
     - place-first
   * - place-1
     - 9684af9
     - grd_top
     - detailed placement
     - -31.3
     - -109.8
     - n/a
     - n/a
     - n/a
     - core 44,897
     - place-first
   * - place-2
     - 91fa326
     - grd_slice
     - detailed placement
     - +10.1
     - 0
     - n/a
     - n/a
     - n/a
     - 4,274 (die 71.82 x 108.54)
     - floorplan-outline
   * - place-2
     - 91fa326
     - grd_kernel
     - detailed placement
     - +20.1
     - 0
     - n/a
     - n/a
     - n/a
     - 4,968 (die 82.30 x 108.54)
     - floorplan-outline
   * - place-2
     - 91fa326
     - grd_top
     - detailed placement
     - +37.3
     - 0
     - n/a
     - n/a
     - n/a
     - 40,934 (die 379.30 x 121.77)
     - floorplan-outline
   * - place-3
     - 91fa326
     - grd_slice
     - detailed placement
     - +82.9
     - 0
     - -6.9 (ideal clocks)
     - n/a
     - n/a
     - 4,281
     - floorplan-repair
   * - place-3
     - 91fa326
     - grd_kernel
     - detailed placement
     - +87.6
     - 0
     - -9.8 (ideal clocks)
     - n/a
     - n/a
     - 4,986
     - floorplan-repair
   * - place-3
     - 91fa326
     - grd_top
     - detailed placement
     - +94.1
     - 0
     - -7.7 (ideal clocks)
     - n/a
     - n/a
     - 40,965 (with partitions)
     - floorplan-repair
   * - route-1
     - d6a694b
     - grd_slice
     - GDS, full sign-off
     - +0.43
     - 0
     - +1.9
     - 0
     - 4
     - cells 1,520
     - backend-first-route
   * - route-1
     - d6a694b
     - grd_kernel
     - GDS
     - +28.6 (flow)
     - 0
     - +9.0 (flow)
     - 0
     - 1
     - 5,087 with SRAMs
     - backend-first-route
   * - route-2
     - d6a694b
     - grd_slice
     - GDS, full sign-off
     - -0.37
     - -0.74
     - +1.4
     - 0
     - 4
     - cells 1,522
     - backend-port-buffers
   * - route-3
     - d6a694b
     - grd_slice
     - GDS, full sign-off
     - +1.22
     - 0
     - +3.4
     - 0
     - 4
     - cells 1,528
     - backend-early-fill
   * - route-3
     - d6a694b
     - grd_kernel
     - GDS, full sign-off
     - +53.6
     - 0
     - +10.3
     - 0
     - 1
     - cells 1,715
     - backend-supply-points
   * - top-1
     - 5202e5f
     - grd_top
     - clock tree, global route
     - +7.2
     - 0
     - +6.1
     - 4,067 (route failed)
     - n/a
     - die 46,187
     - top-port-buffers
   * - top-2
     - 5202e5f
     - grd_top
     - global route
     - +43.7
     - 0
     - +2.5
     - 402
     - n/a
     - die 46,187
     - top-crosstalk-buffers
   * - top-3
     - 5202e5f
     - grd_top
     - detailed route
     - n/a
     - 0
     - +10.1 (global route)
     - 9
     - 1 short
     - die 46,187
     - top-route
   * - top-4
     - 5202e5f
     - grd_top
     - final
     - +61.5
     - 0
     - +3.3
     - 9
     - 0
     - die 46,187
     - top-route
   * - top-5
     - 5202e5f
     - grd_top
     - final
     - +8.7
     - 0
     - +5.5
     - 9
     - 0
     - die 46,187
     - top-hold-margin
   * - top-6
     - 5202e5f
     - grd_top
     - final
     - +20.9
     - 0
     - +2.7
     - 15
     - 0
     - die 46,187
     - top-clock-skew
   * - top-7
     - 5202e5f
     - grd_top
     - final
     - +27.5
     - 0
     - +7.1
     - 9
     - 0
     - die 46,187
     - top-clock-skew
   * - top-8
     - 5202e5f
     - grd_top
     - final
     - +55.3
     - 0
     - +3.6
     - 9
     - 0
     - die 46,187
     - top-signoff
   * - top-9
     - 5202e5f
     - grd_top
     - final, full sign-off
     - +48.1 (sign-off SS)
     - 0
     - +7.4 (sign-off FF)
     - 9
     - 0 router, 5,500 deck (V6 spacing)
     - die 46,187
     - top-signoff
   * - top-9 flat
     - 5202e5f
     - grd_top
     - flat timing, all levels
     - +20.8
     - 0
     - -3.2 (FF, fill lanes)
     - n/a
     - n/a
     - die 46,187
     - top-signoff
   * - route-4
     - 496610d
     - grd_kernel
     - GDS, full sign-off
     - +30.2
     - 0
     - +8.5
     - 0
     - 0
     - cells 1,732 (die 8,932), IR 0.58/0.57%
     - backend-stack-gap
   * - route-4
     - 496610d
     - grd_slice
     - GDS, full sign-off
     - -2.6
     - -2.6
     - +4.6
     - 0
     - 0
     - cells 1,513 (die 7,795), IR 0.53/0.41%
     - backend-sideways-feed
   * - top-10
     - a6669aa
     - grd_top
     - clock tree
     - +65.7
     - 0
     - +5.4
     - n/a
     - n/a
     - 41,022
     - top-edge-strips
   * - top-10
     - a6669aa
     - grd_top
     - global route
     - +40.3
     - 0
     - +6.6
     - 4
     - n/a
     - 41,062
     - top-edge-strips
   * - top-10
     - a6669aa
     - grd_top
     - final
     - +59.4
     - 0
     - +5.2
     - 4
     - 0
     - 41,063
     - top-edge-strips
   * - top-10
     - a6669aa
     - grd_top
     - full sign-off
     - +67.0
     - 0
     - +5.8
     - 4
     - 0 router, deck pass on 102 of 507 windows
     - die 47,515, IR 1.354/1.302%
     - top-signoff-strips
   * - top-11
     - 7c2b74c
     - grd_top
     - global route, density 0.62
     - -11.1
     - -11.1
     - +7.0
     - 115
     - n/a
     - not routed
     - top-spine-density
   * - top-11
     - 7c2b74c
     - grd_top
     - final, density 0.45
     - +45.2
     - 0
     - +6.0
     - 20
     - 0
     - n/a
     - top-spine-density
   * - route-5
     - de1ac71
     - grd_slice
     - full sign-off
     - +44.1
     - 0
     - +2.0
     - 0
     - pass
     - die 7,795, IR 0.34/0.61%
     - backend-fill-budget
   * - route-5
     - de1ac71
     - grd_kernel
     - full sign-off
     - +30.2
     - 0
     - +8.5
     - 0
     - pass
     - die 8,932, IR 0.53/0.49%
     - backend-fill-budget
   * - top-12
     - a2049b3
     - all
     - flat timing
     - +24.4
     - 0
     - +6.0
     - n/a
     - n/a
     - crossing skew 24.6/18.0 ps
     - top-clock-balance
   * - route-6
     - 794b7f1
     - grd_slice
     - full sign-off, renamed GDS vias
     - +44.1
     - 0
     - +2.0
     - 0
     - pass
     - die 7,795, IR 0.34/0.61%
     - backend-fill-budget
   * - route-6
     - 794b7f1
     - grd_kernel
     - full sign-off, renamed GDS vias
     - +30.2
     - 0
     - +8.5
     - 0
     - pass
     - die 8,932, IR 0.53/0.49%
     - backend-fill-budget
   * - top-13
     - 82f5549
     - grd_top
     - final, rail landings beside the bands
     - +58.3
     - 0
     - +5.0
     - 13
     - 0
     - 41,068
     - top-signoff-final
   * - top-13
     - 82f5549
     - all
     - flat timing
     - +24.4
     - 0
     - +5.0
     - n/a
     - n/a
     - crossing skew 22.4/16.7 ps
     - top-signoff-final
   * - top-13
     - 82f5549
     - grd_top
     - full sign-off
     - +64.1
     - 0
     - +3.8
     - 13
     - 0 router, deck pass on 102 of 507 windows
     - die 47,515, IR 0.58/0.55%
     - top-signoff-final
   * - top-14
     - a3b65f6
     - grd_top
     - route, landing columns and derived clock pin delays (the router's timing)
     - +73.2
     - 0
     - +5.3
     - 9
     - 0
     - flat +24.4 / +5.0, crossing skew 24.6/17.9 ps
     - top-landing-columns
   * - signoff-1
     - 929bcc0
     - grd_slice
     - make signoff from a clean checkout: full sign-off
     - +44.1
     - 0
     - +2.0
     - 0
     - 0
     - die 7,795, IR 0.34/0.61%
     - release-1.0
   * - signoff-1
     - 929bcc0
     - grd_kernel
     - make signoff: full sign-off
     - +30.2
     - 0
     - +8.5
     - 0
     - 0
     - die 8,932, IR 0.53/0.49%
     - release-1.0
   * - signoff-1
     - 929bcc0
     - grd_kernel_b1
     - make signoff: ECO on A0's kernel, full sign-off
     - +30.2
     - 0
     - +8.6
     - 0
     - 0
     - 14 + 0 and 18 + 1 spares, 71 nets rerouted
     - release-1.0
   * - signoff-1
     - 929bcc0
     - grd_top
     - make signoff: full sign-off
     - +77.6
     - 0
     - +4.8
     - 9
     - 0 router, deck pass on 102 of 507 windows
     - die 47,515, IR 0.52/0.43%
     - release-1.0
   * - signoff-1
     - 929bcc0
     - all
     - make signoff: flat timing
     - +24.4
     - 0
     - +5.0
     - n/a
     - n/a
     - crossing skew 24.6/17.9 ps
     - release-1.0
   * - signoff-1
     - 929bcc0
     - grd_top_b1
     - make signoff: full sign-off, failed on frozen alone
     - +77.6
     - 0
     - +4.8
     - 9
     - 0 router, deck pass on 102 of 507 windows
     - failed only frozen; IR 0.52/0.43%
     - release-1.0
   * - release-1.0
     - b8f2179, f533f1c
     - all five
     - signoff run --release on each configuration
     - as signoff-1
     - 0
     - as signoff-1
     - as signoff-1
     - as signoff-1
     - SIGNOFF PASS on all five with the release bars
     - release-1.0
   * - c0-1
     - c4a1010
     - grd_slice_c0
     - first C0 layout at 0.892 ns: full sign-off (no row in signoff.csv yet)
     - +41.5
     - 0
     - +10.3
     - 0
     - 0
     - die 7,795, IR 0.36/0.34%
     - c0-first-layout
   * - c0-1
     - c4a1010
     - grd_kernel_c0
     - first C0 layout: full sign-off (no row in signoff.csv yet)
     - +45.1
     - 0
     - +10.2
     - 0
     - 0
     - die 8,932, IR 0.56/0.51%
     - c0-first-layout
   * - c0-top-1
     - c4a1010
     - grd_top_c0
     - inner landing straps on alternate rails, global route and IR only
     - +29.5 (router, global route)
     - 0
     - +7.0 (router)
     - 4
     - n/a
     - IR 1.04/0.54%, over 1% on VDD
     - c0-top-landing
   * - c0-top-2
     - 3ae3f3a
     - grd_top_c0
     - on-grid landing stacks, A0's pins: full sign-off
     - +57.9
     - 0
     - +6.3
     - 3
     - 0 router, deck pass on 102 of 507 windows
     - die 47,515, IR 0.87/0.72%
     - c0-top-landing
   * - c0-top-2
     - 3ae3f3a
     - all (C0)
     - make c0-flat-timing
     - +36.0
     - 0
     - +6.3
     - n/a
     - n/a
     - crossing skew 27.4/21.1 ps
     - c0-first-layout
   * - signoff-2
     - ae48d83
     - all eight
     - make signoff from a clean checkout (A0, B1, C0): full sign-off and own checks
     - A0 and B1 as signoff-1; C0 +41.5 / +45.1 / +57.9
     - 0
     - A0 and B1 as signoff-1; C0 +10.3 / +10.2 / +6.3
     - partitions 0, top 9 (A0, B1), 3 (C0)
     - 0 router, deck pass on 102 of 507 top windows
     - SIGNOFF PASS on all eight; every own check passed; A0 and B1 DEFs as release 1.0
     - release-1.1
   * - release-1.1
     - ae48d83
     - all eight
     - signoff run --release on each configuration
     - as signoff-2
     - 0
     - as signoff-2
     - as signoff-2
     - as signoff-2
     - SIGNOFF PASS on all eight with the release bars
     - release-1.1
   * - d0-1
     - f7e78b6
     - grd_slice_d0, grd_kernel_d0
     - first D0 layout (gates of ICGx8DC on the leaf feed): full sign-off
     - +29.9 / +33.1
     - 0
     - +11.0 / +10.8
     - 0
     - 0
     - power 29.11 / 18.35 mW; flat crossing skew 33.7 ps at SS, over 30 (gates' 5.9 fF on one leaf)
     - d0-first-layout
   * - d0-2
     - 03db538
     - grd_slice_d0, grd_kernel_d0
     - gates of ICGx4 one stage above the leaf feed, each with its own clock buffer: full sign-off, --record
     - +37.6 / +37.1
     - 0
     - +10.8 / +9.0
     - 0
     - 0
     - SIGNOFF PASS; power 29.16 / 18.38 mW (goals 32.0 / 20.0); IR 0.19/0.20%, 0.30/0.27%
     - d0-first-layout
   * - d0-2
     - 03db538
     - grd_top_d0
     - D0 top, band of 2.16 um under the slices' pins: global route, flat timing, IR of both stacks
     - flat +29.5
     - 0
     - flat +4.5
     - 4 (8 without the band; 3 with stock stacks)
     - 0 router
     - power 138.3 mW (goal 152); crossing skew 16.6/11.8 ps; IR on-grid 0.51/0.53%, stock 0.47/0.32%
     - d0-first-layout
   * - signoff-3
     - 49ce3f1
     - all eleven
     - make signoff from a clean checkout (A0, B1, C0, D0): full sign-off and own checks
     - A0, B1 and C0 as signoff-2; D0 +37.6 / +37.1 / +73.0
     - 0
     - A0, B1 and C0 as signoff-2; D0 +10.8 / +9.0 / +4.5
     - partitions 0, top 9 (A0, B1), 3 (C0), 4 (D0)
     - 0 router, deck pass on 102 of 507 top windows
     - SIGNOFF PASS on all eleven; every own check passed; A0, B1 and C0 DEFs as release 1.1; D0 power 29.2 / 18.4 / 138.3 mW
     - release-1.2
   * - release-1.2
     - 49ce3f1
     - all eleven
     - signoff run --release on each configuration
     - as signoff-3
     - 0
     - as signoff-3
     - as signoff-3
     - as signoff-3
     - SIGNOFF PASS on all eleven with the release bars
     - release-1.2
   * - e0-1
     - 4d7e767, without the strip blockage
     - grd_slice_e0, grd_kernel_e0
     - first E0 floorplans (374 rows, 41,000 um2 top): placement and global route
     - +27.5 / +20.2 at global route
     - 0
     - +10.0 / +10.7 at global route
     - slice 0, kernel 3 (strip under the tables at 49.7%)
     - n/a
     - slice 6,531, kernel 8,124 (die)
     - e0-first-layout
   * - e0-2
     - 4d7e767
     - grd_slice_e0, grd_kernel_e0, grd_top_e0
     - kernel's strip under the tables at 32% for global placement; partitions routed; top with D0's settings to global route
     - +31.9 / +35.3 routed; top +34.3 at global route
     - 0
     - +8.5 / +9.5 routed; top +5.5
     - partitions 0; top 3 before repair, 0 at the end
     - 0 router
     - top 40,997 (die)
     - e0-first-layout
   * - e0-3
     - 4d7e767, landing clearance 0.75 um
     - grd_top_e0
     - top with 0.75 um clear of the landing stacks: routed
     - +66.6 routed
     - 0
     - +4.8 routed
     - 0 before repair, 0 at the end
     - 0 router
     - spares 1.96% of the routed cells, under 2%
     - e0-first-layout
   * - e0-4
     - 7b07dd1
     - grd_top_e0
     - top's spares at 2.5% of the placed cells: routed, hand-off, own checks
     - +66.2 routed; flat +31.9
     - 0
     - +5.0 routed; flat +7.0
     - 1 before repair, 0 at the end
     - 0 router
     - spares 2.19%; crossing skew 22.5 / 14.9 ps
     - e0-first-layout
   * - e0-5
     - f8b74c5
     - grd_slice_e0, grd_kernel_e0
     - signoff run --record
     - +37.5 / +41.9
     - 0
     - +7.0 / +4.5
     - 0
     - 0
     - SIGNOFF PASS; power 29.20 / 18.34 mW (goals 32.0 / 20.0); IR 0.18/0.16%, 0.31/0.26%
     - e0-first-layout
   * - e0-5
     - f8b74c5
     - grd_top_e0
     - signoff run --record (-j 12)
     - +70.9; flat +31.9
     - 0
     - +6.8; flat +7.0
     - 1 before repair, 0 at the end
     - 0 router, deck pass on 84 of 420 windows
     - SIGNOFF PASS; die 40,997 um2 (goal 41,000); power 138.6 mW (goal 152); IR 0.67/0.53%
     - e0-first-layout
   * - signoff-4
     - f8b74c5
     - all fourteen
     - make signoff --record from a clean checkout (A0, B1, C0, D0, E0): stopped at about minute 100, during the tops' sign-off
     - partitions as release 1.2 and e0-5
     - 0
     - partitions as release 1.2 and e0-5
     - as release 1.2 and e0-4
     - 0 router
     - layout of every stepping byte-identical (A0 to D0 to release 1.2, E0 to e0-5); SIGNOFF PASS on the nine partition configurations; tops, own checks and release runs not run
     - release-1.3
   * - release-1.3
     - 0b7f47d
     - all fourteen
     - make signoff SIGNOFF_FLAGS=--release from a clean checkout (A0 to E0); stopped at 158 min with the session
     - as signoff-3 and e0-5
     - 0
     - as signoff-3 and e0-5
     - as release 1.2 and e0-4
     - 0 router; deck pass on 102 of 507 (A0 to D0) and 84 of 420 (E0) top windows
     - SIGNOFF PASS with the release bars on all fourteen; DEFs A0 to D0 as release 1.2; 31 own checks passed, 25 not reached
     - release-1.3
   * - e1-1 to e1-6
     - 6eebfc5 (e1-6)
     - grd_kernel, grd_top
     - E1 ECO on E0's routed kernel and top (plan, edit, incremental route); SAT's six plans
     - kernel +35.3, top -117.1 / -218.4 / -108.2 / -5.7 / +51.0 at the router
     - 0
     - kernel +9.6, top +5.1 at the router
     - n/a (E0's)
     - 0 router
     - E0's
     - e1-first-eco
   * - e1-7
     - fe1fa85
     - grd_kernel_e1
     - signoff run --record (-j 8)
     - +41.9
     - 0
     - +4.5
     - n/a
     - 0 router, deck pass
     - 8,124 (E0's)
     - SIGNOFF PASS; frozen against E0 (59 nets rerouted); power 18.34 mW; IR 0.31 / 0.26%
   * - e1-8
     - d57a443
     - grd_top_e1
     - signoff run --record (-j 12), the E1 faults of f91f5c5
     - +60.4; flat +31.9
     - 0
     - +6.8; flat +7.0
     - n/a
     - 0 router, deck pass on 84 of 420 windows
     - 40,997 (E0's)
     - every check passed but faults: the volume tap without tag_valid was not caught, since the kernel's tag mode is 0 between results; replaced by the plane-valid fault of finding E29 (run e1-9)
   * - e1-9
     - bdf38f9
     - grd_kernel_e1, grd_top_e1
     - signoff run --only faults
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every fault caught, the E1 ones included
   * - release-1.4
     - 555d949
     - all sixteen
     - make signoff SIGNOFF_FLAGS=--release from a clean checkout (A0 to E1), own checks in seven lanes, 222 min
     - as signoff-3, e0-5, e1-7 and e1-8
     - 0
     - as signoff-3, e0-5, e1-7 and e1-8
     - as release 1.2 and e0-4
     - 0 router; deck pass on 102 of 507 (A0 to D0) and 84 of 420 (E0, E1) top windows
     - SIGNOFF PASS with the release bars on all sixteen; 67 of 67 own checks passed; DEFs A0 to D0 as release 1.2, E0 as e0-5, E1 as e1-7 and e1-8
     - release-1.4
   * - f0-1
     - 5cb49b6
     - grd_slice_f0
     - signoff run --record (-j 4)
     - +39.7; flat +35.2
     - 0
     - +6.2; flat +6.2
     - 0
     - 0 router, deck pass
     - 6,806
     - SIGNOFF PASS; power 30.64 mW; IR 0.23 / 0.23% (0.22 to 0.23% at the four positions)
   * - f0-2
     - 5cb49b6
     - grd_kernel_f0
     - signoff run --record (-j 4)
     - +39.7
     - 0
     - +9.9
     - 0
     - 0 router, deck pass
     - 8,124 (E0's floorplan)
     - SIGNOFF PASS; power 18.23 mW; IR 0.30 / 0.26%
   * - f0-3
     - 5cb49b6
     - grd_top_f0
     - signoff run --record (-j 5)
     - +60.1
     - 0
     - +6.5
     - 2 (open)
     - 0 router, deck pass on 87 of 432 windows
     - 42,259
     - SIGNOFF PASS; power 144.47 mW; IR 0.58 / 0.54%; crossing skew 27.2 / 13.8 ps
   * - f0-4
     - ec6cc73 and the clearance
     - grd_top_f0 (scratch build)
     - make f0-layout with 1.0 um beside the landing straps
     - +61.4 (flow)
     - 0
     - +5.6 (flow)
     - 1 (band under slice 1's pins)
     - n/a
     - 42,259
     - not kept: the overflow moved, and did not reach zero
   * - e0-6
     - 59a4b3e
     - grd_slice_e0
     - signoff run (-j 3), the slice that E1 keeps
     - +37.5
     - 0
     - +7.0
     - 0
     - 0 router, deck pass
     - 6,531
     - SIGNOFF PASS; the recorded figures held
   * - e1-10
     - 59a4b3e
     - grd_kernel_e1
     - signoff run --record (-j 3)
     - +25.9
     - 0
     - +5.4
     - E0's
     - 0 router, deck pass
     - 8,124
     - SIGNOFF PASS; power 18.34 mW; IR 0.31 / 0.26%; 70 nets rerouted, no cell changed (ready-mends)
   * - e1-11
     - 59a4b3e
     - grd_top_e1
     - signoff run --record (-j 5)
     - +58.4
     - 0
     - +6.8
     - E0's
     - 0 router, deck pass
     - 40,997
     - SIGNOFF PASS; power 138.6 mW; IR 0.67 / 0.53%; 99 nets rerouted; 11 of 11 faults caught (ready-mends)
   * - f0-5
     - 59a4b3e
     - grd_slice_f0
     - signoff run (-j 3)
     - +39.7
     - 0
     - +6.2
     - 0
     - 0 router, deck pass
     - 6,806
     - SIGNOFF PASS; the recorded figures held
   * - f0-6
     - 59a4b3e
     - grd_kernel_f0
     - signoff run --record (-j 3)
     - +32.5
     - 0
     - +6.2
     - 0
     - 0 router, deck pass
     - 8,124 (E0's floorplan)
     - SIGNOFF PASS; power 18.16 mW; IR 0.30 / 0.26% (ready-mends)
   * - f0-7
     - 59a4b3e
     - grd_top_f0
     - signoff run --record (-j 5)
     - +45.9
     - 0
     - +5.8
     - 4 (open)
     - 0 router, deck pass
     - 42,259
     - SIGNOFF PASS; power 144.22 mW; IR 0.66 / 0.54%; 15 of 15 faults caught; flat +27.2 / +5.3 ps, skew 22.8 / 17.9 ps (ready-mends)
