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

Both levels are signed off on their recorded builds. `signoff run
signoff/chest_tile.toml` gives SIGNOFF PASS on the frozen port budgets, and
`signoff run signoff/chest_top.toml` gives SIGNOFF PASS on the finished top
(runs/setup_eco.rst). One `make signoff` from a clean checkout of 5b7fa84
(runs/clean_signoff.rst) rebuilt both levels byte for byte, dates aside,
and gave SIGNOFF PASS at both levels (27 and 28 checks, the lock check not
applicable in that clone), and every project script passed except flat
timing, which found no top SPEF because the target did not build it
(fixed in af702d8). Run on the same build once the SPEF was made, flat
timing passed in every context. One clean run in which every script
passes is still to be made. The top's third pass (runs/third_pass.rst) rebuilt it on a
denser M7, M8 and M9 grid, which brought its IR drop from 4.40% to 1.25%
against its 2% share; a setup ECO on the routed top then swapped 467 cells
on the `det_ready` paths to SLVT, which mended the 26.4 ps func-mode setup
miss that the shift-mode hold buffers had left. `signoff/pending` is empty.

The top's clock tree and hold stages changed after that run (93cb475,
runs/top_port_clock.rst): the port registers get a branch of their own at
the mean arrival, hold is repaired in both corners with setup in view and
in the shift mode through the AXI clock gate, and every stage reads its
constraints on its parasitics. Judged at global route, they cut hold
buffers by 26% and SLVT cells by 27% and meet shift-mode hold before
routing; routed once, they left -1.0 ps of hold and -2.7 ps of setup for
the post-route stages, against -31.2 ps of shift-mode hold on the current
stages. The post-route stages and sign-off have not run on them, so
`make signoff` at the current commit rebuilds a top that no sign-off has
judged.

![Finished top: eight tiles either side of the routed spine, supply mesh hidden](runs/chest_top_final.png)

## Targets

The following table gives each target against its measured figure and the
run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, tile | 941 ps | +2.6 ps on the frozen budgets, hold at FF +16.5 ps | `signoff run signoff/chest_tile.toml` (runs/second_pass.rst) |
| Core clock, setup at SS, top | 941 ps | +9.4 ps in the func mode on the worst register path (`det_ready`), hold at FF +3.7 ps; third pass -26.4 ps before the setup ECO | `signoff run signoff/chest_top.toml`, `make flat-timing` (runs/setup_eco.rst) |
| Segment time | 3,300 cycles | 3,004 cycles | testbench `+test=workload`, `FIGURE segment_cycles` |
| Pilot port to farthest tile's input register | 6 cycles | 6 (tiles 4 to 7), 5 (tiles 0 to 3) | `make latency` |
| Tile output register to detector port | 5 cycles | 5 (tiles 4 to 7), 4 (tiles 0 to 3) | `make latency` |
| Block-start wait | 32 cycles | 18 cycles | testbench and `make latency` |
| Tile starting utilisation | 54% | 53.9% | `make check-floorplan` |
| Tile outline, tall to wide | about 1.5 | 114.048 x 171.180 um core (1.50), die 116.208 x 173.340 um | `make check-floorplan` |
| Top die | | 304.776 x 709.560 um | `make place-top` |
| Channels between stacked tiles | at most 10 um | 4.32 um | `make check-floorplan` |
| SLVT share | at most 25% | 0.52% tile, 4.29% top, final netlists | `make slvt-tile slvt-top` (`SLVT_TOP_NETLIST=build/chest_top/6_final.v`) on the final netlists (runs/setup_eco.rst) |
| Tile cells (planned 52,000) | 78,000 (1.5 x locked 52,000) | 51,193 | sign-off size check |
| Top cells (planned 33,000) | 36,000 (1.5 x locked 24,000) | 31,644 | `make synth-top` |
| RTL line and branch coverage | 90% | 99.7%, 99.4% | sign-off coverage, tile run |
| Mutants caught, all modules / control | 85% / 70% | 96.7% / 95.0% (tile run), 90.0% / 100% (top run); tile control 90.0% before the clear in the threshold passes | sign-off mutants (runs/clear_passes.rst) |
| No unknown control output after reset | none | none in 4,090 cycles | `make xcheck` |
| Static IR drop, tile share | 1% | 0.449% (estimate, typical-only memory power) | tile sign-off run (runs/second_pass.rst) |
| Static IR drop, top share | 2% | 1.25% (8.7 mV) on VSS, 1.09% (7.6 mV) on VDD; down from 4.40% in the second pass | top sign-off run (runs/setup_eco.rst, runs/third_pass.rst); grid from runs/top_ir_study.rst |
| Scan chains | 4 per tile, 8 at the top | 4 x 1,897 flops per tile, 8 of 8,215 to 8,217 flops at the top, every scan flop shifted through | `make scan-shift SCAN_LEVEL=tile`, `SCAN_LEVEL=top` on the final netlists (top: runs/setup_eco.rst) |
| Flat timing in eight contexts | met | FLAT TIMING PASS: every tile context setup +10.5 ps at SS, hold +18.0 ps at FF; top's own setup +9.4 ps at SS, hold +3.7 ps at FF | `make -j2 flat-timing` on the clean build of 5b7fa84, run after `make signoff` (runs/clean_signoff.rst; doc/budget_record.rst, section 5) |
| Sign-off at both levels | SIGNOFF PASS | tile SIGNOFF PASS, top SIGNOFF PASS, both again from a clean checkout of 5b7fa84 (27 and 28 checks, lock not applicable in the clone); the kit has no antenna rules | `make signoff` (runs/clean_signoff.rst); runs/second_pass.rst (tile), runs/setup_eco.rst (top) |

Figures that rest on the memories' typical-only Liberty are estimates.

## Building and testing

Tools required on the machine: `signoff` (the project's sign-off command),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, python3, and ASAP7 at `$FLOW_HOME/platforms/asap7`. Nothing else is
installed; the model and its case generator use the Python standard library.

| Command | What it does |
|---|---|
| `make test` | The test command: model check, generated cases current, sign-off lock, design and bench at both levels, mutants, line and branch coverage (90%), four-state, latency and clock gate checks, synthesis, tile placement, early sign-off at both levels, SLVT and floorplan checks, and each own check refusing a bad input. CI runs it through `.ci/run`. |
| `make synth-tile`, `make synth-top` | Synthesis of each level into `build/LEVEL/1_synth.v` |
| `make place-tile`, `make place-top` | Floorplan, power grid, scan flops and placement |
| `make abstract-tile` | The placed tile's LEF and its SS and FF Liberty views |
| `make finish-tile views-tile`, `make finish-top` | Clock tree, routing, repair, cleanup routing and setup ECO (top), filler and GDS of each level, and the tile's hand-off views |
| `make handoff` | Every hand-off view and the GDS of both levels from the final databases, and the list of them in `build/handoff.txt` |
| `make check-top-liberty` | The top's SS and FF Liberty views against the Interface Datasheet's port budgets, beside sign-off's slack of the same ports |
| `make pictures` | Placement pictures of both levels and the finished top under `runs/` |
| `make flat-timing` | Flat timing of both levels in OpenSTA, all eight contexts, SS and FF, func and shift |
| `make flat-refuses-free-scan` | Shows flat timing refusing constraints that leave `scan_en` free in the func mode |
| `make scan-shift SCAN_LEVEL=tile` or `top` | Scan shift simulation of every chain of a final netlist |
| `make ir-shares` | IR drop of each level against its share, read from sign-off's reports |
| `make signoff` | Every level to GDS, the whole sign-off, and the checks above |

Stages rerun when the content of their inputs changes; a SPEF counts
without its date line. `THREADS` sets the thread count (default 8, the
count of the recorded builds), and the router's results depend on it, so a
plain `make signoff` repeats them. At 8 threads it takes about five hours
(tile 50 minutes, top two hours, sign-off of both levels and the checks
two hours). A first part, from a clean checkout of f1ee293 up to the
top's repair stage, gave every database and view byte for byte as
recorded, the SPEF's date line aside (runs/clean_checkout.rst).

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

The top's views and their limits are described in runs/top_views.rst.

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
