# OLMV

OLMV is the VC-1 overlap-smoothing and motion-vector neighbour unit of a dual-stream 1080i set-top decoder. It smooths the 8x8 block edges of intra blocks on the unclamped 16-bit inverse-transform output, predicts and reconstructs motion vectors from their neighbours (median of three, hybrid prediction, field scaling, field and frame averaging, pullback, range wrap), scales colocated vectors for direct B macroblocks and writes the anchor vectors out, and gives motion compensation the reference field and intensity compensation of every block. It is one flat hardened block on IHP SG13G2 at 117.5 MHz, with ten single-port SRAM macros and an L-shaped outline whose notch holds the reconstruction and deblocking block.

![olmv](runs/olmv_place.png)

The picture is the block after its clock tree in run r08, on the frozen outline (cells grey, macros green, pins at the edges, the notch at the top right). The routed block has no picture yet.

The block is not signed off. The RTL is frozen and the outline fixed at 2988 x 1992 um. The first full pass (run r08) has been through scan stitching, placement, the clock trees, global routing and the first round of detailed routing, which left 545,855 violations in the congested regions. GDS, the whole sign-off run, IR drop and power are not measured yet (see Status).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner with OCV | 117.5 MHz (8.51 ns); WNS within -0.43 ns before routing | placed WNS -0.53 ns, TNS -337 ns; after the clock tree -0.42 ns, TNS -1.6 ns (placement parasitics); at global routing -3.79 ns, TNS -173 ns in `func` (global-route parasitics, no repair there) | r08 |
| core clock, setup at the fast corner | met | met in `func` and `shift` at global routing | r08 |
| fabric clock | 75 MHz (13.33 ns) | met at global routing (the worst `func` paths are on `clk`) | r08 |
| scan shift | 25 MHz, both clocks | setup met at both corners at global routing | r08 |
| hold | met at the fast corner (and the slow) | after the clock tree worst +0.05 ns (placement parasitics); at global routing -0.70 ns at the fast corner, -0.66 ns at the slow, on scan paths in the edge filter | r08 |
| throughput | at most 200 cycles a macroblock | 129 (`bench_cycles_per_mb`) | sign-off bench on the frozen RTL |
| outline | 3:2 less the northeast 40% x 45%, fixed at RTL freeze | 2988 x 1992 um, notch from (1793, 1096) um, frozen | r08 |
| starting utilization over the L core | 52% | 52.0% at the floorplan; 60.8% at global routing (`scripts/check_floorplan.py`) | r08 |
| cells | about 30,000 placed | 86,739 after the clock tree (13,656 flip-flops, 19,678 buffers, 2,511 tie cells, 495 clock gates) | r08 |
| SRAM macros | ten, no 1024x64 | ten (4 x 512x64, 5 x 256x64, 1 x 256x32); none in the synthesized netlist or the LEFs the flow reads | r08, `check_withdrawn.py --stage synth` |
| layers | Metal1 to TopMetal1 | Metal1 to TopMetal1 | r08 floorplan check |
| full scan | eight chains, no clock mixed | 7 chains of 1,930 or 1,931 `clk` registers, 1 of 140 `hclk` registers, none ending on a synchronizer's first stage; all 8 shift in simulation on the globally routed database, with its repair, tree and hold buffers | r08, `scripts/scan_shift.py` |
| clock gating | throughout | 487 gates on `clk`, 8 on `hclk`; trees within a fanout of 8 | r08 |
| global routing | no overflow | 54,779 tracks of overflow after ten rounds (48.6% of the tracks used) | r08 |
| detailed routing | no violation | 545,855 violations after the first of three rounds (58 minutes on 12 threads); the later rounds not finished | r08 |
| DRC, LVS, antenna | clean | not reached | |
| static IR drop | within 3% per rail | not reached | |
| power | (no figure) | not reached | |

## Status

Closed: the specification and its interface document, the design review, the reference model, the frozen RTL at `LINES` = 2, the self-checking testbench (twelve runs, all passing, coverage 99.8% of lines and 99.2% of branches), sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks, the `structure` and `crossings` checks on the clock-tree database of run r07, the constraints for `func` and `shift`, the fixed outline, scan stitching, the clock trees with the macro lead, and the project's own checks (each seen to fail on a bad input).

Open, each with its figure in `signoff/pending`:

- Global routing leaves 54,779 tracks of overflow over the vector stores, the staging bank S1, the luma bank L1 and the edge filter's region below the notch corner, where only Metal5 and TopMetal1 cross the macros and both carry supply straps (runs/r08-first-full-pass.rst, with a congestion map). Detailed routing ended its first round with 545,855 violations. A lower placement density (0.48) took a sixth off the overflow for 13% more wire (run r09), so the cause is the window's wires across the macros, not local density. The first full pass goes on with the overflow, without the repair at global routing, and with detailed routing bounded at three rounds.
- Setup at global routing: -3.79 ns in the edge filter's `merge_data` and `operand_q` registers. An RTL change to the edge filter's selects gave -0.03 ns at placement on the first outline but -1.53 ns on the frozen one, where the vector predictor's median paths then led, so it was not taken. Placement is not timing-driven, and run-to-run changes of those wires move the worst path.
- Hold at global routing: -0.70 ns on scan paths, since the repair at global routing is left out.
- Placed setup: -0.53 ns against the bound of -0.43 ns (the tree database meets it at -0.42 ns).
- The macro clock lead is 0.73 ns at FL and 0.85 ns at L0 against 0.9 ns.
- The cell count is about 2.9 times the estimate, because the 112-word filter window is held in flip-flops. The locked limits give 60,000 cells as the planned size where the requirements say about 30,000; the size check passes either way, so no pending row can stand for it.
- GDS, the whole sign-off run in both modes and corners, the scan shift and withdrawn-macro checks on the final database, IR drop and power have not been run, since detailed routing of the congested placement did not end.
- Mutant survivors: `u_mv_pred.product_valid` never reset is not visible at the ports, since the register reloads from a reset register on the first clock edge of any reset; `u_param_cdc.start_armed` never reset shows only with a core reset shorter than the specified four `hclk` cycles.

## Macro map

| macro | instance | type | contents | address | bank select | lower left (um), orientation |
|---|---|---|---|---|---|---|
| L0, L1 | `u_rowbuf_luma.u_bank0`, `u_bank1` | 512x64 | luma rows 14 and 15 of the macroblock row above | word column (0 to 479) | sample row of the pair (row 14 in L0) | (2185.76, 20) MX, (2185.76, 840) R0 |
| C0, C1 | `u_rowbuf_chroma.u_bank0`, `u_bank1` | 512x64 | chroma rows 6 and 7 of Cb and Cr | component x 256 + word column | sample row of the pair (row 6 in C0) | (820, 1350) MX, (820, 1675) R0 |
| AVF, AVB | `u_above_store.u_fwd`, `u_bwd` | 256x64 | forward and backward block vectors of the row above | column x 2 + word (0 to 239) | none | (20, 630) MX, (20, 840) R0 |
| FL | `u_above_store.u_flags` | 256x32 | intra, overlap, field and polarity bits of the row above | column | none | (20, 1760) R0 |
| CO | `u_direct.u_colocated` | 256x64 | colocated words of the current and next macroblock row | row parity x 128 + column | address bit 7 | (960, 20) MX |
| S0, S1 | `u_staging.u_bank0`, `u_bank1` | 256x64 | one macroblock of inverse-transform samples each | word (0 to 95) | ping-pong by macro | (960, 330) R0, (960, 454) MX |

## Building and testing

The project needs the tools installed on this machine: Yosys (with `read_slang`), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Verilator, Icarus Verilog 13, KLayout, Python 3.11, the IHP SG13G2 kit in `$PDK_ROOT`, and `signoff`, the project's sign-off command. Only a run of `signoff` that ends in SIGNOFF PASS counts as signed off.

| command | does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | model self-check, `signoff run signoff/olmv.toml --only lock,design,bench,mutants,coverage`, the flow through global placement, the floorplan and scan check on the floorplan and the placement, `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`, `route`, `final` | the flow up to each stage, in `build/flow` (`place` includes the setup repair after placement) |
| `make signoff` | the whole level to GDS, then `signoff run signoff/olmv.toml` and the project's own checks (`scripts/signoff.sh`) |
| `make check` | the floorplan and scan check on the placed database |
| `make scan-shift` | the shift simulation of every scan chain on the stitched placement |
| `make clock-report` | insertion delay, skew and macro lead of the clock trees at both corners |
| `make power-sources` | writes the feed points of the drop analysis, `signoff/power_sources.toml` |
| `make picture`, `make picture-final` | pictures of the placed and the final database |
| `scripts/four_state.sh` | the four-state Icarus simulation of the RTL |
| `python3 scripts/check_withdrawn.py` | fails on any 1024x64 SRAM in the netlists, LEFs, final database or GDS |
| `python3 tests/gen_cases.py` | regenerates the test cases in `tests/cases` from the reference model |

A stage is rebuilt when the content of its inputs changes, and each stage's settings sit in a file of their own (`flow/*.mk`). `build/` may be a link to a cache folder.

The project's own checks cover what the sign-off command does not: `scripts/scan_shift.py` (every chain shifted in Verilator on the netlist), `scripts/four_state.sh` (no unknown control output after reset), `scripts/check_floorplan.py` (outline, 52% at the start, pins, macros, layers, chains), `scripts/clock_tree.py` (tree, fanout, macro lead) and `scripts/check_withdrawn.py`. Each was seen to fail on a bad input.

## Layout

| folder | holds |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface, the design review, the integration notes |
| `rtl/` | the SystemVerilog, one module per file |
| `tb/` | the top-level testbench, the four-state testbench and a behavioural model of the clock-gate cell for simulations outside sign-off |
| `model/` | the reference model |
| `tests/` | the case generator, the model's self-check and the generated cases |
| `constraints/` | the flow's SDC and the `func` and `shift` mode files |
| `flow/` | the OpenROAD-flow-scripts settings by stage and the floorplan, macro, pin, grid, scan, clock-tree, routing and check scripts |
| `scripts/` | the project's own checks, the CI and sign-off drivers, the feed-point generator |
| `signoff/` | the sign-off configuration, the locked limits, the feed points and the pending list |
| `runs/` | the run table, the run records and the layout picture |
