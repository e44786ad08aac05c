======
Runs
======

Each run that decided something has a record in this folder. The following
table gives one row for each run: the stage it reached, worst setup slack
and total negative slack at SS, worst hold slack over SS and FF, global
route overflow, detailed-route violations and standard-cell area. Timing
after routing is on extracted parasitics, and earlier timing on the stage's
own wire estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 14 9 10 9 9 8 10

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - chest_tile synthesis, first complete RTL, default ABC script
     - 1 synthesis
     - -286.8
     -
     -
     -
     -
     -
   * - chest_tile synthesis after the RTL timing changes (synthesis_mapping, tile_placement_timing)
     - 1 synthesis
     - +134.8
     - 0
     -
     -
     -
     -
   * - chest_tile placement before the RTL timing changes (tile_placement_timing)
     - 3 placement
     - -106.8
     - -50,745
     -
     -
     -
     -
   * - chest_tile placement, make place-tile at c152c30
     - 3 placement
     - +48.8
     - 0
     -
     -
     -
     - 6,673 (synthesis)
   * - chest_top synthesis, steps of top_synthesis_timing
     - 1 synthesis
     - -143.8 to +20.4
     -
     -
     -
     -
     -
   * - chest_top placement, make place-top at c152c30
     - 3 placement
     - -173.2
     - -14,668
     -
     -
     -
     -
   * - chest_tile placement with port buffers, make place-tile at dfed42b
     - 3 placement
     - +23.0
     - 0
     -
     -
     -
     -
   * - chest_top placement after top_placement_timing, make place-top at dfed42b
     - 3 placement
     - -24.9
     - -78.5
     -
     -
     -
     -
   * - chest_tile routed, make finish-tile at dfed42b (tile_routed_signoff)
     - 6 GDS, sign-off layout, decks and timing pass
     - +15.8
     - 0
     - +5.0
     - 0
     - 0
     - 7,831
   * - tile_memory_clocks, memories on leaf nets
     - 4 clock tree
     - -125.7
     - -935
     - 14.6
     -
     -
     - 8,424
   * - tile_memory_clocks, own buffer per memory pin
     - 4 clock tree
     - -125.9
     - -945
     - 14.7
     -
     -
     - 8,307
   * - tile_first_route, incremental repair
     - 5 global route, stopped (GRT-0228)
     - -144.6
     - -13,617
     - 8.4
     - 0
     -
     -
   * - tile_first_route, memory pins off track
     - 5 detailed route, stopped (DRT-0255)
     - -134.5
     - -8,008
     - 14.7
     - 0
     -
     -
   * - tile_first_route, memories on the track grid
     - 6 GDS and views
     - -1.4
     - -1.4
     - 4.9
     - 0
     - 0
     - 7,843
   * - chest_tile from the flow's placement
     - 4 clock tree; route refused (FLW-0024)
     - 9.1
     - 0
     - 15.0
     -
     -
     - 7,789
   * - chest_tile, flow placement with the memories on the track grid
     - 6 GDS and views
     - 5.1
     - 0
     - 8.2
     - 0
     - 0
     - 7,794
   * - chest_tile with stitched chains, first netlist (tile_scan_chains)
     - 6 GDS and views
     - +5.0
     - 0
     - +15.1
     - 0
     - 0
     - 8,210
   * - chest_tile rebuilt from the netlist with arrays mapped first (tile_rtl_check, tile_signoff), sign-off's figures
     - 6 GDS, views and whole sign-off
     - +6.4
     - 0
     - +18.5
     - 0
     - 4 (M1 minimum area)
     - 8,102
   * - chest_top trial of the clock trunk, both corners in one repair session (top_clock_tree)
     - 4 clock tree
     - -89.7
     - -322.7
     - -279.3
     -
     -
     - 5,717
   * - chest_top, first route stopped by the machine at 31 GB (top_route)
     - 5 detailed route, not finished
     - -28.7 (global route)
     - -515.1
     - +24.4
     - 0
     -
     -
   * - chest_top with stitched chains and the tile trunk (top_route)
     - 6 GDS
     - -87.4
     - -1,105.4
     - -92.6
     - 0
     - 100
     - 5,323
   * - flat timing of both levels, first run (Tile Port Budget Record in doc/)
     - flat STA, 8 contexts, SS and FF, func and shift
     - -230.9
     -
     - -28.1
     -
     -
     -
   * - chest_tile, frozen budgets, second pass (second_pass), sign-off's figures
     - 6 GDS, views and whole sign-off: SIGNOFF PASS
     - +2.6
     - 0
     - +16.5
     - 0
     - 0
     - 8,098
   * - chest_top trial on the first tile's views: placement to global route (second_pass)
     - 5 global route, repaired
     - -4.8
     - -20.3
     - +19.9
     - 0
     -
     - 5,610
   * - chest_top, second pass, flow's extraction after the threshold swaps (second_pass)
     - 6 GDS
     - 0.0
     - 0
     - +20.5 (SS)
     - 0
     - 0
     - 5,608
   * - chest_top after the repair stage's second run (second_pass), flow's extraction; sign-off met setup and hold
     - 6 GDS and whole sign-off: SIGNOFF OPEN (ir)
     - met
     - 0
     - +17.8 (FF, shift)
     - 0
     - 0
     - 5,657
   * - flat timing, second pass after the top's repair stage (Tile Port Budget Record, section 5)
     - flat STA, 8 contexts, SS and FF, func and shift
     - +10.5
     -
     - +7.0
     -
     -
     -
   * - chest_top grid study on the second pass's routed top (top_ir_study), nine grids, IR drop only
     - IR analysis
     - 
     - 
     - 
     - 
     - 
     - 
   * - chest_top, third pass, denser M7, M8 and M9 grid, repair and cleanup routing (third_pass), flow's extraction
     - 6 GDS and whole sign-off: SIGNOFF FAIL (slack -26.4 ps)
     - -26.4
     - -507.6
     - +3.7 (FF, shift)
     - 0
     - 0
     - 5,663
   * - flat timing, third pass (third_pass; Tile Port Budget Record, section 5)
     - flat STA, 8 contexts, SS and FF, func and shift
     - -26.4 (top's own)
     -
     - +3.7
     -
     -
     -
   * - chest_top, setup ECO on the third pass, 467 cells to SLVT (setup_eco), flow's extraction
     - 6 GDS and whole sign-off: SIGNOFF PASS (29 checks)
     - 0.0 (flow), +9.4 (sign-off)
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 5,663
   * - flat timing after the setup ECO (setup_eco; Tile Port Budget Record, section 5)
     - flat STA, 8 contexts, SS and FF, func and shift: FLAT TIMING PASS
     - +9.4 (top's own)
     -
     - +3.7
     -
     -
     -
   * - make signoff THREADS=8 from a clean checkout of f1ee293, up to the top's repair stage (clean_checkout)
     - 5 routing and ECO (top): every database byte for byte as recorded
     -
     -
     -
     -
     -
     -
   * - chest_top hand-off views and their Liberty check, on the setup ECO's final top (top_views)
     - 7 views: LEF CHECK PASS, LIBERTY CHECK PASS at SS and FF
     - +98.3 (worst port, SS view)
     -
     - +56.4 (worst port, FF view)
     -
     -
     -
   * - scripts/run_tests.sh THREADS=3 at e3e522f, tile placement of the test list, flow's estimate (test_gaps)
     - 3 placement
     - +36.5
     - 0
     -
     -
     -
     -
   * - chest_top with the port register branch and hold in both corners, from the placed top of ea6bccc, judged at global route (top_port_clock)
     - 5 global route
     - -0.9
     - -0.9
     - +0.7
     - 0
     -
     - 5538.6
   * - make signoff from a clean checkout of 5b7fa84: both levels byte for byte as recorded, SIGNOFF PASS at both, flat timing without its SPEF (clean_signoff)
     - 6 sign-off (both levels)
     - +9.4 (top, det_ready)
     - 0
     - +3.7 (top, FF)
     - 0
     - 0
     - 5663.4 (top)
   * - chest_top with the port register branch and hold in both corners, routed, flow's judge on extracted parasitics (top_port_clock)
     - 5 routing
     - -2.7
     - -13.3
     - -1.0
     - 0
     - 0
     - 5538.6
   * - make signoff from a clean clone of 7760822, the release build: new top stages, SIGNOFF PASS at both levels, every script passed, signoff run --release PASS at both levels (release_signoff)
     - 6 sign-off (both levels)
     - +1.2 (top, det_ready)
     - 0
     - +13.8 (top, FF, shift)
     - 0
     - 0
     - 5671.9 (top)
   * - chest_top rebuilt from placement on the corrected tile views, with the routed setup swaps kept off the clock tree, in the release build's folder; sign-off's timing group only, clock slew and hold at FF missed (timing_views, top_spef_arrival)
     - 6 sign-off timing
     - 0.0 (top, latch)
     - 0
     - -0.4 (top, FF)
     -
     - 0
     - 5669.7 (top)
   * - chest_top rebuilt on the release 1.1 tile views, tile-to-spine and spine-to-tile paths through the views against flat, func at SS and FF (tile_spine_paths)
     - STA comparison, 8 tiles, view and flat
     - +62.7 view, +49.3 flat (tile to spine); +33.0 view, +7.6 flat (spine to tile)
     -
     - -0.4 view, +5.2 flat (tile to spine, FF)
     -
     -
     -
   * - make signoff SIGNOFF_FLAGS=--record from a clean clone of 622c476: tile SIGNOFF PASS and signoff run --release PASS; top SIGNOFF FAIL on setup at SS and slew, from one buffer that the post-route repair put on the det_ready trunk (release_1_1_build)
     - 6 sign-off (both levels)
     - -50.7 (top, det_ready)
     - -1,234
     - +12.2 (top, FF)
     - 0
     - 0
     - 5654.6 (top)
   * - make signoff SIGNOFF_FLAGS=--record from a clean clone of 771201a, the release 1.1 build: SIGNOFF PASS at both levels, every script passed (both view checks among them), signoff run --release PASS at both levels (release_1_1_signoff)
     - 6 sign-off (both levels)
     - +14.7 (top, flat, worst flop path; sign-off 0.0 at the latch)
     - 0
     - +12.7 (top, FF, shift)
     - 0
     - 0
     - 5653.4 (top)
   * - chest_tile on the repaired RTL of a87b1c7, first build from a clean clone: outline grown with the netlist and two read muxes over the slew limit, sign-off goals and electrical failed (clear_and_restart)
     - 6 sign-off (tile)
     - +12.8
     - 0
     - +3.9 (FF)
     -
     - 0
     - 7680.2
   * - chest_tile on a87b1c7 with the outline held and the slew ECO (flavour swaps, one resize routed again), built through 33ed948's ECO stage in the development checkout: SIGNOFF PASS with --record, 28 checks (clear_and_restart)
     - 6 sign-off (tile)
     - +10.1
     - 0
     - +5.4 (FF)
     -
     - 0
     - 7677.2
   * - chest_top on the tile of a87b1c7, development checkout at 6f32457's flow: sign-off stopped after slack failed (hold at FF on nine u_tile_2 outputs), flat setup at SS -18.5 ps into u_tile_6 from the tile clock rows (clear_and_restart)
     - 6 sign-off (top, stopped)
     - -18.5 (flat, into u_tile_6)
     - 0 (sign-off)
     - -3.2 (FF, sign-off)
     - 0
     - 0
     - 5486.4
   * - chest_top on the tile of a87b1c7 with 5_balance (tile clock rows and hold by LVT-to-RVT swaps), development checkout at 37318b6's flow: SIGNOFF PASS with --record, 29 checks; flat timing and every project script pass (clear_and_restart)
     - 6 sign-off (top)
     - 0.0 (latch); +2.1 (flat, u_tile_3)
     - 0
     - +1.3 (FF, shift)
     - 0
     - 0
     - 5486.4
