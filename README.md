# OLMV

OLMV is the VC-1 overlap-smoothing and motion-vector neighbour unit of a dual-stream 1080i set-top decoder. It smooths the 8x8 block edges of intra blocks on the unclamped 16-bit inverse-transform output, predicts and reconstructs motion vectors from their neighbours (median of three, hybrid prediction, field scaling, field and frame averaging, pullback, range wrap), scales colocated vectors for direct B macroblocks and writes the anchor vectors out, and gives motion compensation the reference field and intensity compensation of every block. It is one flat hardened block on IHP SG13G2 at 117.5 MHz, with ten single-port SRAM macros and an L-shaped outline whose notch holds the reconstruction and deblocking block.

![olmv](runs/olmv_routed.png)

The picture is the routed block of run r11 (macros green, signal wires over the cells, pins at the edges, the notch at the top right).

The block is not signed off. The RTL is frozen and the outline fixed at 2988 x 1992 um. Run r11 is the first full pass to GDS: every macro stands against an edge of the core, placement is timing-driven, and the block went through scan stitching, the clock trees, global and detailed routing, fill and GDS, and then through the whole sign-off run and the project's own checks. Detailed routing left 6,577 violations, nearly all over the staging bank S1, so DRC, LVS and the routing check fail, and setup misses by 2.95 ns in the edge filter. The table gives every figure with the run that made it, and Status lists what is open.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner with OCV | 117.5 MHz (8.51 ns) | `func`: WNS -2.95 ns, 372 of 28,509 endpoints miss, TNS -307.9 ns (sign-off, extracted); placed WNS -0.05 ns after repair, within the plan's -0.43 ns | r11 |
| setup at the fast corner, `hclk`, scan shift | met | met in `func` and `shift` at the fast and typical corners, `hclk` met, `shift` met at the slow corner | r11 sign-off |
| hold | met at the fast corner (and the slow) | -0.27 ns at the fast corner (11 endpoints), -0.67 ns at the slow (2), on the scan input of `u_above_store.right_low[60]` | r11 sign-off |
| throughput | at most 200 cycles a macroblock | 129 (`bench_cycles_per_mb`) | r11 sign-off, bench on the frozen RTL |
| outline | 3:2 less the northeast 40% x 45%, fixed at RTL freeze | 2988 x 1992 um, notch from (1793, 1096) um | r11 |
| starting utilization over the L core | 52% | 52.0% at the floorplan, 61.1% at the end (`scripts/check_floorplan.py`) | r11 |
| cells | about 30,000 placed | 88,916 in the final database without fill (13,656 flip-flops, 21,770 buffers of all kinds, 535 clock gates) | r11 |
| area | (no figure) | 1,757,300 um2 of cells and 1,115,800 um2 of macros in a core of 4,699,182 um2 | r11 |
| SRAM macros | ten, no 1024x64 | ten; no 1024x64 in the LEFs, the netlists, the final database or the GDS (`check_withdrawn.py`) | r11 |
| global routing | no overflow | 2,424 tracks of overflow after ten rounds (54,779 in r08) | r11 |
| detailed routing | no violation | 6,577 router violations after nine rounds, 6,112 of them over the staging bank S1 | r11 |
| DRC | clean, no waiver | not complete: the parts of the kit's deck that ended report 847 markers, all in the back-end metal rules over the routing violations (M5.b 391, TM1.b 216, M4.b 155, M4.e 56 and 29 others); two rule sets were still running after 100 minutes when the session ended | r11 sign-off |
| LVS | clean | fails on 22 shorts that follow the routing violations | r11 sign-off |
| antenna | clean | 1,204 nets over the ratio (repair after routing left out) | r11 sign-off |
| static IR drop | within 3% per rail | 0.05% on `VDD` (0.60 mV), 0.06% on `VSS` (0.67 mV), fed at the assumed TopMetal2 crossings | r11 sign-off |
| power | (no figure) | 84.3 mW on the sustained workload at 117.5 MHz, typical corner | r11 sign-off |
| layers | Metal1 to TopMetal1 | Metal1 to TopMetal1 | r11 |
| full scan | eight chains, no clock mixed | 7 chains of 1,930 or 1,931 `clk` registers, 1 of 140 `hclk` registers; all 8 shift in simulation on the final netlist (`scripts/scan_shift.py`) | r11 |
| clock gating | throughout | 527 gates on `clk`, 8 on `hclk`; trees within a fanout of 8 | r11 |
| macro clock lead | about 0.9 ns at the slow corner | 0.91 to 1.02 ns on the tree database; 0.54 to 1.11 ns on the final database (global-route estimate) | r11, `scripts/clock_tree.py` |

## Status

Closed: the specification and its interface document, the design review (with the review of the revised floorplan), the reference model, the frozen RTL at `LINES` = 2, the self-checking testbench (twelve runs, all passing at RTL and at gate level), the constraints for `func` and `shift`, the fixed outline, scan stitching, the clock trees, GDS, the hand-off views (`make handoff`, written from run r11), and the project's own checks on the final database of r11 (floorplan and scan targets, withdrawn macro, clock trees, scan shift of all eight chains, the four-state simulation), each seen to fail on a bad input (the floorplan check's new test of routed wires in the notch excepted). Of the sign-off run on r11, `lock`, `design`, `size`, `bench`, `coverage`, `mutants`, `gatesim`, `equiv`, `structure`, `crossings`, `placement`, `macros`, `grid`, `power`, `ir`, `parasitics`, `corners`, `sdc`, `constrained` and `exceptions` pass.

Open, each with its figure in `signoff/pending`:

- Routing. Detailed routing leaves 6,577 violations over the staging bank S1 (runs/r11-second-full-pass.rst). The wires between the staging channel and the edge filter cross S1, where only Metal5 and TopMetal1 are free beside the macro's straps and supply pins. The sign-off `routing`, `lvs` and `drc` checks fail on them, and antenna repair is left out while the router does not converge. Three trial floorplans that moved the staging banks were worse at global routing or did not build (runs r12 to r14), so the next floorplan must keep that traffic off S1 and keep each pair of banks whole.
- Setup: -2.95 ns at the slow corner in the edge filter's select paths, whose wires detour round the same congestion, and hold: -0.67 ns on one scan path. The repair stage on the routed database (`make eco`) is written and has run only on a globally routed copy.
- Electrical: slew and capacitance over the limits on the edge filter's select registers and the macros' address wires; clock slew over 150 ps at 41 register pins at the typical corner.
- The `rtl` check: the final netlist's registers lack partners in the RTL where synthesis renamed them, and the random runs then start them apart. `equiv` and `gatesim` pass.
- The macro clock lead on the final database is 0.54 ns at the chroma banks and 0.76 ns at the vector stores, against 0.9 ns, where their clock wires detour (0.91 to 1.02 ns on the tree database).
- The cell count is about three times the estimate, because the 112-word filter window is held in flip-flops. The locked limits give 60,000 cells as the planned size where the requirements say about 30,000; the size check passes either way, so no pending row can stand for it.
- The sign-off figures are not recorded in `runs/signoff.csv`, so the `record` check fails until a run with `--record` is committed.
- Mutant survivors: `u_mv_pred.product_valid` never reset is not visible at the ports, since the register reloads from a reset register on the first clock edge of any reset; `u_param_cdc.start_armed` never reset shows only with a core reset shorter than the specified four `hclk` cycles.

## Macro map

| macro | instance | type | contents | address | bank select | lower left (um), orientation |
|---|---|---|---|---|---|---|
| L0, L1 | `u_rowbuf_luma.u_bank0`, `u_bank1` | 512x64 | luma rows 14 and 15 of the macroblock row above | word column (0 to 479) | sample row of the pair (row 14 in L0) | (2185.76, 20) MX, (2185.76, 885.96) R0 |
| C0, C1 | `u_rowbuf_chroma.u_bank0`, `u_bank1` | 512x64 | chroma rows 6 and 7 of Cb and Cr | component x 256 + word column | sample row of the pair (row 6 in C0) | (900, 1456) MX, (900, 1781.82) R0 |
| AVF, AVB | `u_above_store.u_fwd`, `u_bwd` | 256x64 | forward and backward block vectors of the row above | column x 2 + word (0 to 239) | none | (20, 1645) MX, (20, 1854.38) R0 |
| FL | `u_above_store.u_flags` | 256x32 | intra, overlap, field and polarity bits of the row above | column | none | (20, 1311) MX |
| CO | `u_direct.u_colocated` | 256x64 | colocated words of the current and next macroblock row | row parity x 128 + column | address bit 7 | (20, 1521) R0 |
| S0, S1 | `u_staging.u_bank0`, `u_bank1` | 256x64 | one macroblock of inverse-transform samples each | word (0 to 95) | ping-pong by macro | (960, 20) MX, (960, 230) R0 |

## Building and testing

The project needs the tools installed on this machine: Yosys (with `read_slang`), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Verilator, Icarus Verilog 13, KLayout, Python 3.11, the IHP SG13G2 kit in `$PDK_ROOT`, and `signoff`, the project's sign-off command. Only a run of `signoff` that ends in SIGNOFF PASS counts as signed off.

| command | does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | model self-check, `signoff run signoff/olmv.toml --only lock,design,bench,mutants,coverage`, the flow through global placement, the floorplan and scan check on the floorplan and the placement, `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`, `route`, `final` | the flow up to each stage, in `build/flow` (`place` includes the setup repair after placement) |
| `make eco` | the timing repair on the routed database (`flow/eco.tcl`), ahead of the fill cells, after extraction at both corners |
| `make handoff` | the hand-off views in `build/flow/handoff`: GDS, abstract LEF on the L, netlists, SPEF and Liberty at three corners, SDC |
| `make signoff` | the whole level to GDS, then `signoff run signoff/olmv.toml` and the project's own checks (`scripts/signoff.sh`) |
| `make check` | the floorplan and scan check on the placed database |
| `make scan-shift` | the shift simulation of every scan chain on the stitched placement |
| `make clock-report` | insertion delay, skew and macro lead of the clock trees at both corners |
| `make power-sources` | writes the feed points of the drop analysis, `signoff/power_sources.toml` |
| `make picture`, `make picture-final` | pictures of the placed and the final database |
| `scripts/four_state.sh` | the four-state Icarus simulation of the RTL |
| `python3 scripts/check_withdrawn.py` | fails on any 1024x64 SRAM in the netlists, LEFs, final database or GDS |
| `python3 tests/gen_cases.py` | regenerates the test cases in `tests/cases` from the reference model |

A stage is rebuilt when the content of its inputs changes, and each stage's settings sit in a file of their own (`flow/*.mk`). The flow runs at 7 threads up to global routing and at 8 for detailed routing (`NUM_CORES`, `ROUTE_CORES`), the counts at which the recorded runs repeat. `build/` may be a link to a cache folder.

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
