# liuzhou-chest

The uplink transform-domain channel estimator of a 64-antenna massive-MIMO
baseband chip, in ASAP7 at 1.0625 GHz (941 ps). The top, `chest_top`,
descrambles the DMRS pilots, separates the CDM ports and carries the front
end, collector and AXI4-Lite registers in a vertical spine. Eight mirrored
copies of the hardened partition `chest_tile` each denoise eight antennas in
the delay domain with a 512-point memory-based FFT engine, a floating-point
delay power profile and up to three threshold passes. Each tile holds four
`fakeregfile_128x64` and four `fakeram_256x64` macros, 64 in all.

![Placed tile](runs/chest_tile_place.png)

Release 1.0 is the commit that adds doc/release_notes.rst, whose design
and flow are those of 7760822. Both levels are signed off on one clean
build: `make signoff` from a fresh clone of 7760822 built both levels to
GDS and gave SIGNOFF PASS at both levels (28 and 29 checks, the lock
compared), and every project script that it runs passed. `signoff run
--release` then passed at both levels on the same build
(runs/release_signoff.rst). The first invocation, given `--record` and
`--release` together, stopped at sign-off with a flag error, and the
second, with `--record` alone, rebuilt nothing. `signoff/pending` is
empty.

Release 1.1 is the commit that adds section 3 of doc/release_notes.rst,
whose design and flow are those of 771201a. It corrects the timing views
of both levels, so that each view times its block as the block's own
timing does (doc/integration.rst, section 10), judges them with `make
check-tile-liberty` and `make check-top-liberty`, and rebuilds the top on
the tile's corrected views. Release 1.0's views fail both checks (323 of
325 tile ports and 705 of 715 top ports outside the rule). `make signoff
SIGNOFF_FLAGS=--record` from a fresh clone of 771201a built both levels to
GDS, gave SIGNOFF PASS at both levels (28 and 29 checks, the lock
compared), and every project script that it runs passed, both view checks
among them (runs/release_1_1_signoff.rst). `signoff run --release` then
passed at both levels on the same build. `signoff/pending` is empty. The
figures below are release 1.1's.

The top of release 1.1 keeps release 1.0's floorplan, grid and stages
(runs/third_pass.rst, runs/top_port_clock.rst). On the way to it the flow
changed in four places: the routed setup swaps leave the clock tree alone,
which had moved the top's mean clock arrival by 72 ps after the tree was
balanced (runs/top_spef_arrival.rst); every routed stage reads the
parasitics once per loaded corner, since one read showed hold at FF 5.8 ps
better than sign-off; the clock tree reaches a register far from every
leaf buffer through repeaters; and the post-route repair takes the slew
limit without margin, since with the parasitics read per corner its
margin had buffered the `det_ready` trunk and cost 88 ps of setup
(runs/release_1_1_build.rst). The top's clock tree keeps its LVT cells,
so its mean arrival at SS is 714 ps against release 1.0's 635 ps, and
the chip's tree must allow for it (doc/integration.rst, section 5). The
top's post-route hold repair still works to a 20 ps margin and left 364
routing violations, which the cleanup stage mended in 27 minutes.

![Finished top: eight tiles either side of the routed spine, supply mesh hidden](runs/chest_top_final.png)

## Targets

The following table gives each target against its measured figure and the
run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, tile | 941 ps | +2.6 ps on the frozen budgets, hold at FF +16.5 ps | `make signoff`, release 1.1 run, 771201a (runs/release_1_1_signoff.rst) |
| Core clock, setup at SS, top | 941 ps | 0.0 ps in sign-off's figure, where the scan lockup latch `scan_lockup_axi_7` borrows in the func mode; +14.7 ps on the worst flop path (`u_control_registers.pending[46]` to `s_axi_rdata[14]`, flat timing); hold at FF +12.7 ps (shift, `s_axi_awaddr[3]`) and +14.0 ps (func) | `make signoff`, release 1.1 run, 771201a (runs/release_1_1_signoff.rst) |
| Segment time | 3,300 cycles | 3,004 cycles | testbench `+test=workload`, `FIGURE segment_cycles` |
| Pilot port to farthest tile's input register | 6 cycles | 6 (tiles 4 to 7), 5 (tiles 0 to 3) | `make latency`, release 1.1 run, 771201a (runs/release_1_1_signoff.rst) |
| Tile output register to detector port | 5 cycles | 5 (tiles 4 to 7), 4 (tiles 0 to 3) | `make latency`, release 1.1 run, 771201a (runs/release_1_1_signoff.rst) |
| Block-start wait | 32 cycles | 18 cycles | testbench and `make latency` |
| Tile starting utilisation | 54% | 53.9% | `make check-floorplan` |
| Tile outline, tall to wide | about 1.5 | 114.048 x 171.180 um core (1.50), die 116.208 x 173.340 um | `make check-floorplan` |
| Top die | | 304.776 x 709.560 um | `make place-top` |
| Channels between stacked tiles | at most 10 um | 4.32 um | `make check-floorplan` |
| SLVT share | at most 25% | 0.52% tile, 1.52% top, final netlists | `make slvt-tile slvt-top` on the final netlists, release 1.1 run, 771201a (runs/release_1_1_signoff.rst) |
| Tile cells (planned 52,000) | 78,000 (1.5 x locked 52,000) | 51,193 | sign-off size check, release 1.1 run, 771201a (runs/release_1_1_signoff.rst) |
| Top cells (planned 33,000) | 36,000 (1.5 x locked 24,000) | 31,636 synthesised, 42,138 placed | sign-off size check, release 1.1 run, 771201a (runs/release_1_1_signoff.rst) (runs/signoff.csv) |
| RTL line and branch coverage | 90% | 99.7%, 99.4% | sign-off coverage, tile run |
| Mutants caught, all modules / control | 85% / 70% | 96.7% / 95.0% (tile run), 90.0% / 100% (top run) | sign-off mutants, release 1.1 run, 771201a (runs/release_1_1_signoff.rst); survivors in the specification |
| No unknown control output after reset | none | none in 4,112 cycles | `make xcheck`, release 1.1 run, 771201a (runs/release_1_1_signoff.rst) |
| Static IR drop, tile share | 1% | 0.449% (estimate, typical-only memory power) | tile sign-off, release 1.1 run, 771201a (runs/release_1_1_signoff.rst) |
| Static IR drop, top share | 2% | 1.25% (8.7 mV) on VSS, 1.09% (7.6 mV) on VDD | top sign-off, release 1.1 run, 771201a (runs/release_1_1_signoff.rst); grid from runs/top_ir_study.rst and runs/third_pass.rst |
| Scan chains | 4 per tile, 8 at the top | 4 x 1,897 flops per tile, 8 of 8,215 to 8,217 flops at the top (65,727 with the tiles), every scan flop shifted through | `make scan-shift SCAN_LEVEL=tile`, `SCAN_LEVEL=top` on the final netlists, release 1.1 run, 771201a (runs/release_1_1_signoff.rst) |
| Flat timing in eight contexts | met | FLAT TIMING PASS: every tile context setup +10.5 ps at SS, hold +18.2 ps or more at FF; top's own setup +14.7 ps at SS, hold +12.6 ps at FF (shift) | `make flat-timing` within `make signoff`, release 1.1 run, 771201a (runs/release_1_1_signoff.rst) (doc/budget_record.rst, section 5) |
| Timing views against their level | every port within the rule | LIBERTY CHECK PASS at both levels: 1,950 tile and 4,290 top port checks in func and shift, setup at SS, hold at SS and FF, none outside the rule; every view within 0.3 ps (tile) and 0.6 ps (top) below its reference | `make check-tile-liberty`, `make check-top-liberty` within `make signoff`, release 1.1 run, 771201a (runs/release_1_1_signoff.rst); release 1.0's views fail both (runs/timing_views.rst) |
| Sign-off at both levels | SIGNOFF PASS | tile SIGNOFF PASS (28 checks), top SIGNOFF PASS (29 checks), lock compared; `signoff run --release` PASS at both levels; the kit has no antenna rules | `make signoff` and `signoff run --release`, release 1.1 run, 771201a (runs/release_1_1_signoff.rst) |

Figures that rest on the memories' typical-only Liberty are estimates.

## Closed and open

Closed at release 1.0: sign-off of both levels from one clean build, every
project script, the release bars, the hand-off views (`make handoff`) and
the integration notes (doc/integration.rst). Closed at release 1.1: the
timing views of both levels and their checks, which release 1.0's views
fail and release 1.1's pass; the top rebuilt on the tile's corrected
views and signed off; the routed setup swaps, which no longer touch the
clock tree (runs/top_spef_arrival.rst); the flow's reading of hold at FF,
5.8 ps better than sign-off's on tile-to-spine paths until each corner
read the SPEF for itself; the clock slew of a register 150 um from its
leaf buffer; and the post-route repair's slew margin, which had cost
88 ps of setup at SS (runs/release_1_1_build.rst). Open:

- The views hold an ideal edge at `clk` and one check value per data
  input, so on a top rebuilt on them they read tile-to-spine setup 11 to
  17 ps better than flat timing and hold 5 to 14 ps worse, and
  spine-to-tile paths with slow edges up to 66 ps better for setup
  (runs/tile_spine_paths.rst, measured on an earlier rebuild of the top,
  not again on release 1.1's). Flat timing, which passes, stays the proof.
- Release 1.2 is in progress (runs/repair_margins.rst). Done: every hold
  buffer of release 1.1 attributed to a path class; every repair margin
  and swap floor of both levels derived from the drift of every
  endpoint's hold slack to the final reading and stated beside its
  command; the collector's spare register loaded on every enqueue, with a
  formal proof of its skid buffer; a planned `det_ready` tree; the shift
  repairs guarded by a func reading; a 20% slew margin after routing; the
  TT views judged by both view checks. The rebuilt tile holds 2,815 hold
  cells against 7,475 and meets setup at SS by +11.0 ps and hold at FF by
  +4.8 ps in sign-off (SIGNOFF PASS); the rebuilt top holds 2,136 hold
  buffers against 5,127 and passes every sign-off check but `record` (the
  smaller cell area) and `levels` (it read a stale tile run), with setup
  +7.3 ps at SS and hold +3.3 ps at FF; flat timing and every project
  script pass (build of ceca0ca, not a clean clone).
- Open for release 1.2: the top's repair stage still leaves router
  violations (162, 120 of them on rerouted clock nets beside the rails)
  and the cleanup stage 59; `det_ready` reads +13.0 ps of setup at SS
  after `5_fix`, short of the 20 ps aimed at, because one hold buffer
  went at its port; the worst data slew at SS is 291.7 ps, 3.7 ps over
  the 288 ps aimed at (TT and FF within it); the clean release run,
  `make tile-paths` and `signoff run --release` have not been run on
  the new flow.
- The RTL of a87b1c7 takes a profile clear at any time outside a profile
  update (from the segment's first tap power beat to its last profile
  write), and starts a block whose first beat cut the one before short
  only once `CTRL.configured` is set; five testbench cases show both, and
  fail on the RTL before (runs/clear_and_restart.rst). Both levels are
  built again on it and signed off, in the development checkout, not from
  a clean clone: the tile with the outline held at the frozen 116.208 x
  173.340 um and a post-route slew ECO (SIGNOFF PASS, 28 checks, setup
  +10.1 ps at SS, hold +5.4 ps at FF, 33ed948's flow), and the top on that
  tile's views with the new stage `5_balance` (SIGNOFF PASS, 29 checks,
  hold at FF +2.4 ps func and +1.3 ps shift, 37318b6's flow). `5_balance`
  balances the tile clock rows on the routed wires, where the far row
  reached its tiles 50.7 ps early and flat setup into `u_tile_6` read
  -18.5 ps, and mends the last hold misses at FF (-3.2 ps on nine
  `u_tile_2` outputs), by LVT-to-RVT swaps alone. Flat timing and every
  project script pass on that build; flat setup at SS is thinnest on
  `u_tile_3/in_ready` (+2.1 ps). `signoff/pending` is empty. The figures
  in the targets table above stay release 1.1's; those of the head of
  main are in runs/clear_and_restart.rst, section 4, and runs/signoff.csv.
  `signoff run --release` then passed at both levels on the same build
  (tile 29 checks, top 30). Open: the clean-clone `make signoff` on this
  flow.
- The testbench's drain-rate check holds every segment sent with
  `det_ready` high to 126 cycles, while the Interface Datasheet, section
  4.2, allows 127 when the first beat waited behind a held beat; no run
  meets that case.
- The memories have typical-only views and no layout.

## Building and testing

Tools required on the machine: `signoff` (the project's sign-off command),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
SymbiYosys with Yices, KLayout, python3, and ASAP7 at `$FLOW_HOME/platforms/asap7`. Nothing else is
installed; the model and its case generator use the Python standard library.

| Command | What it does |
|---|---|
| `make test` | The test command: model check, generated cases current, sign-off lock, design and bench at both levels, mutants, line and branch coverage (90%), four-state, latency and clock gate checks, the formal proof of the collector's skid buffer, synthesis, tile placement, early sign-off at both levels, SLVT and floorplan checks, and each own check refusing a bad input. CI runs it through `.ci/run`. |
| `make synth-tile`, `make synth-top` | Synthesis of each level into `build/LEVEL/1_synth.v` |
| `make place-tile`, `make place-top` | Floorplan, power grid, scan flops and placement |
| `make abstract-tile` | The placed tile's LEF and its SS and FF Liberty views |
| `make finish-tile views-tile`, `make finish-top` | Clock tree, routing, repair, cleanup routing, setup ECO and, at the top, the tile clock row balance and last hold swaps (`5_balance`), filler and GDS of each level, and the tile's hand-off views |
| `make handoff` | Every hand-off view and the GDS of both levels from the final databases, and the list of them in `build/handoff.txt` |
| `make check-tile-liberty`, `make check-top-liberty` | Each level's Liberty views against the level's own timing, port by port, in func and shift, setup and hold at SS and TT, hold at FF |
| `make pictures` | Placement pictures of both levels and the finished top under `runs/` |
| `make flat-timing` | Flat timing of both levels in OpenSTA, all eight contexts, SS and FF, func and shift; `FLAT_ENDPOINTS=1` also writes every endpoint's slack |
| `make formal-collector` | Proof of the result collector's skid-buffer assertions with SymbiYosys |
| `make flat-refuses-free-scan` | Shows flat timing refusing constraints that leave `scan_en` free in the func mode |
| `make tile-paths` | Paths between the tiles and the spine timed through the tile's views, as the top's sign-off reads them, and flat, compared endpoint by endpoint and tile input by tile input (run record Tile and Spine Paths) |
| `make scan-shift SCAN_LEVEL=tile` or `top` | Scan shift simulation of every chain of a final netlist |
| `make ir-shares` | IR drop of each level against its share, read from sign-off's reports |
| `scripts/hold_readings.tcl`, `scripts/hold_margins.py`, `scripts/hold_buffers.tcl`, `scripts/hold_classes.py` | Every endpoint's hold slack as a repair stage reads it, its drift to sign-off's final reading, and the hold buffers of each stage by path class (runs/repair_margins.rst) |
| `make signoff` | Every level to GDS, the whole sign-off, and the checks above |

Stages rerun when the content of their inputs changes; a SPEF counts
without its date line. `THREADS` sets the thread count (default 8, the
count of the recorded builds), and the router's results depend on it, so a
plain `make signoff` repeats them. At 8 threads a clean `make signoff` of
release 1.0 (df22b0c) took 5 hours 4 minutes: the build 2 hours
36 minutes, tile sign-off 19 minutes, top sign-off 81 minutes and the
project's scripts 48 minutes. The release 1.1 run of 771201a took
5 hours 8 minutes: the build 3 hours 12 minutes, tile sign-off 13 minutes, top
sign-off 53 minutes and the scripts 49 minutes
(runs/release_1_1_signoff.rst). Give
`SIGNOFF_FLAGS=--record` to renew runs/signoff.csv. `--release` compares
the figures with that record, so it cannot be given with `--record` and
runs in a `signoff run` of its own once the record is written.

## Hand-off list

`make handoff` builds the following files from the final databases and
lists them with their sizes and hashes in `build/handoff.txt`. The kit has
one set of extraction rules, so one SPEF of each level serves every corner.

| View | `chest_tile` | `chest_top` | Target |
|---|---|---|---|
| Database | `build/chest_tile/6_final.odb` | `build/chest_top/6_final.odb` | `finish-tile`, `finish-top` |
| GDS | `build/chest_tile/6_final.gds` | `build/chest_top/6_final.gds`, tiles merged | `finish-tile`, `finish-top` |
| LEF | `build/chest_tile/views/chest_tile.lef` | `build/chest_top/views/chest_top.lef` | `views-tile`, `views-top` |
| Liberty SS, TT, FF | `build/chest_tile/views/chest_tile_{slow,typical,fast}.lib` | `build/chest_top/views/chest_top_{slow,typical,fast}.lib` | `views-tile`, `views-top` |
| Netlist | `build/chest_tile/views/chest_tile.v` | `build/chest_top/views/chest_top.v` | `views-tile`, `views-top` |
| SPEF | `build/chest_tile/views/chest_tile_slow.spef` | `build/chest_top/views/chest_top_slow.spef` | `views-tile`, `views-top` |
| SDC, func and shift | `build/chest_tile/views/chest_tile_{func,shift}.sdc` | `build/chest_top/views/chest_top_{func,shift}.sdc` | `views-tile`, `views-top` |

The views, their arcs, their checks and their limits are described in
doc/integration.rst, section 10, and the top's first views in
runs/top_views.rst. `make check-tile-liberty` and `make check-top-liberty`
judge the Liberty views of both levels, and `make signoff` runs both.

## Layout

| Path | Content |
|---|---|
| `doc/` | Specification, Interface Datasheet, integration notes, design review record |
| `model/`, `tests/cases/` | Bit-exact model, case generator and generated cases |
| `rtl/`, `tb/` | RTL and the self-checking testbench |
| `constraints/`, `flow/`, `scripts/` | SDC by level and mode, synthesis and physical design stages, own checks |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `runs/` | Run table, run records and layout pictures |

## Testing of the tile

The tile is tested in place by the top-level testbench, all eight copies,
because the expected outputs of the model are defined at the top's ports
and every tile port is driven by the top's own links.
