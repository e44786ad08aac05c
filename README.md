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

The design is not signed off. The tile and the top are placed on their
designed floorplans. The tile is routed to GDS, and sign-off's layout, deck
and timing checks pass on it; its logic checks and the whole top are still
to be run. The items still open are listed in `signoff/pending` and below.

## Targets

The following table gives each target against its measured figure and the
run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, tile | 941 ps | placed +23.0 ps, TNS 0 | `make place-tile` at dfed42b |
| Core clock, setup at SS, top | 941 ps | placed -24.9 ps, TNS -78.5 ps, 8 endpoints in the descrambler | `make place-top` at dfed42b |
| Segment time | 3,300 cycles | 3,004 cycles | testbench `+test=workload`, `FIGURE segment_cycles` |
| Pilot port to farthest tile's input register | 6 cycles | 6 (tiles 4 to 7), 5 (tiles 0 to 3) | `make latency` |
| Tile output register to detector port | 5 cycles | 5 (tiles 4 to 7), 4 (tiles 0 to 3) | `make latency` |
| Block-start wait | 32 cycles | 18 cycles | testbench and `make latency` |
| Tile starting utilisation | 54% | 53.9% | `make floorplan-tile` |
| Tile outline, tall to wide | about 1.5 | 114.480 x 171.720 um core (1.50) | `make floorplan-tile` |
| Channels between stacked tiles | at most 10 um | 4.32 um | `make floorplan-top` |
| SLVT share | at most 25% | 0% tile, 0% top | `make slvt-tile slvt-top` |
| Tile cells (planned 26,000, corrected to 52,000) | 78,000 (1.5 x locked 52,000) | 51,648 | `make synth-tile` |
| Top cells (planned 12,000, corrected to 33,000) | 36,000 (1.5 x locked 24,000) | 31,672 | `make synth-top` at a20a3a2 |
| RTL line and branch coverage | 90% | 99.7%, 99.5% | `signoff run signoff/chest_top.toml --only coverage` at a20a3a2 |
| Mutants caught, all modules / control | 85% / 70% | 86.7% (26 of 30) / 100% | `signoff run signoff/chest_top.toml --only mutants` at a20a3a2 |
| No unknown control output after reset | none | none in 4,090 cycles | `make xcheck` |
| Static IR drop, tile share | 1% | 0.94% (estimate, typical-only memory power) | `signoff run signoff/chest_tile.toml --only layout,decks,timing` at dfed42b |
| Static IR drop, top share | 2% | not run | |
| Routed tile, setup at SS / hold at FF | 0 ps | +15.8 ps / +5.0 ps, 0 router violations | `make finish-tile` and sign-off at dfed42b |
| Flat timing in eight contexts | met | not run | |
| Sign-off at both levels | SIGNOFF PASS | not run on a final layout | |

Figures that rest on the memories' typical-only Liberty are estimates.

## Building and testing

Tools required on the machine: `signoff` (the project's sign-off command),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, python3, and ASAP7 at `$FLOW_HOME/platforms/asap7`. Nothing else is
installed; the model and its case generator use the Python standard library.

| Command | What it does |
|---|---|
| `make test` | The test command: model check, generated cases current, sign-off lock, design and bench at both levels, mutants, four-state and latency checks, synthesis, tile placement, early sign-off at both levels, SLVT and floorplan checks. CI runs it through `.ci/run`. |
| `make synth-tile`, `make synth-top` | Synthesis of each level into `build/LEVEL/1_synth.v` |
| `make place-tile`, `make place-top` | Floorplan, power grid, scan flops and placement |
| `make abstract-tile` | The placed tile's LEF and its SS and FF Liberty views |
| `make signoff` | Every level to GDS and the whole sign-off |

Stages rerun when the content of their inputs changes. Set `THREADS` to
change the thread count (default 4).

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
