# OLMV

OLMV is the VC-1 overlap-smoothing and motion-vector neighbour unit of a dual-stream 1080i set-top decoder. It smooths the 8x8 block edges of intra blocks on the unclamped 16-bit inverse-transform output, predicts and reconstructs motion vectors from their neighbours (median of three, hybrid prediction, field scaling, field and frame averaging, pullback, range wrap), scales colocated vectors for direct B macroblocks and writes the anchor vectors out, and gives motion compensation the reference field and intensity compensation of every block. It is one flat hardened block on IHP SG13G2 at 117.5 MHz, with ten single-port SRAM macros and an L-shaped outline whose notch holds the reconstruction and deblocking block.

![olmv](runs/olmv_routed.png)

The picture is the routed block of run r29, the release run (macros green, signal wires over the cells, pins at the edges, the notch at the top right).

The block is signed off and released as release 1.0, commit c95ae4e. A clean clone of that commit ran `make signoff` (run r29) to SIGNOFF PASS, and the project's own checks passed. Its build folder held the stages up to detailed routing from run r24, whose inputs the content checksums showed unchanged, so those stages were not run again. The eco stage, the final stage, GDS, the sign-off run and the hand-off views were made there. The figures below are those of r29 (`runs/signoff.csv`). Two targets of the project stay open: global-route overflow and register skew, the latter 1 ps over its figure.

## Main after release 1.0

Main holds the work towards release 1.1, which is not yet made, so the figures below the heading "Targets and results" are still those of release 1.0. Release 1.1 replaces the edge filter's 112-word window with a streaming filter (a pool of five row registers, which serves as the row under assembly and a four-row delay line) and splits each staging macro into two 128-word slots, with `it_` at most one macroblock ahead of the filter (plan, section Sample pipeline). Ports, word order, sideband, register map, clocks, modes and the ten macros stay as they are, and the locked testbench is unchanged.

Run r37 built the release-1.1 candidate from an empty build folder (run record r37): a clean clone of 081e873 built every stage up to detailed routing, with a routed database bit for bit that of run r32, and was then brought to 5c1d815, which changes only the eco stage's inputs, two pending rows and documents, for the eco stage, the final stage and `make signoff`. Its sign-off run ended in SIGNOFF FAIL on one item, so it is not a release: one clock pin (`u_mv_pred.select_b[0]`) at 155.74 ps at the typical corner against 150 ps, on a tree net that the eco stage's reroute lengthened. The 28 other checks passed, among them slack (hold met at every corner in both modes), port skew (0.173 ns on `clk`, 0.549 in r32), bench and gate-level runs on both netlists, equivalence, mutants, coverage, faults, routing, antenna, DRC, LVS, electrical limits, IR drop and the goals, and the project's own six checks passed. The register skew is 0.584 ns at the slow corner, within the 0.64 ns target, after the eco stage's skew chains, each measured in a skew plan of its own (`flow/skew_plan.tcl`). The eco stage now splits clock pins over the slew limit once more after its clock step (not yet run). The candidate against release 1.0:

| item | release 1.0 (run r29) | release-1.1 candidate (run r37, not signed off) | from |
|---|---|---|---|
| placed cells | 91,716 | 61,846 | sign-off `size` |
| flip-flops | 13,825 | 6,791 | sign-off |
| cell area | 1,791,174 um2 | 1,042,061 um2 | sign-off |
| die area (bounding box) | 2988 x 1992 um, 5,952,096 um2 | 2697 x 1798 um, 4,849,206 um2 | sign-off, `scripts/check_floorplan.py` |
| utilization over the core of the L | 52.0% at the floorplan | 50.1% at the floorplan (listed as a miss: the 52% box cannot hold the row banks), 56.6% in the final database | `scripts/check_floorplan.py` |
| `clk` insertion delay, slow corner | 3.99 to 4.63 ns at the registers (eco stage's extraction) | 3.762 to 4.346 ns, mean 4.000 | `scripts/clock_tree.py` |
| `clk` insertion delay, fast corner | not on record | 1.595 to 1.929 ns, mean 1.731 | `scripts/clock_tree.py` |
| register skew | 0.641 ns slow, 0.305 ns fast | 0.584 ns slow, 0.334 ns fast | `scripts/clock_tree.py` |
| worst setup slack | +0.377 ns | +0.141 ns | sign-off `slack` |
| worst hold slack | +0.017 ns | +0.025 ns | sign-off `slack` |
| clock slew, typical corner | at most 132.6 ps | 155.7 ps on one pin (miss) | sign-off `clocks` |
| power on the workload | 84.1 mW | 39.1 mW (clock network 17.0 mW) | sign-off `power` |
| `cycles_per_mb` | 129 | 169 | sign-off `bench` |

A picture one macroblock wide takes 263 cycles for each macroblock after the first on main, against 189 in release 1.0 and the sustained figure of 200 (run r33, design review row W7); the workload run, with full-width pictures, gives 169.

![r37](runs/r37_routed.png)

The picture is the final database of run r37.

## Targets and results

| target | specification | measured in run r29 (commit c95ae4e) | from |
|---|---|---|---|
| core clock, setup at the slow corner with OCV | 117.5 MHz (8.51 ns) | met, WNS +0.377 ns in `func` (+2.96 ns in `shift`) at the slow corner | sign-off `slack` |
| setup at the typical and fast corners, `hclk`, scan shift | met | met in `func` and `shift` at every corner (+1.77 and +2.43 ns in `func`), `hclk` met | sign-off `slack` |
| hold | met at the fast corner (and the slow) | met in both modes at every corner, worst +0.017 ns at the fast corner (r26 missed by 0.032 ns on one scan input, which the eco stage's delay cells now repair) | sign-off `slack` |
| port budgets | the locked limits | met; port skew 0.242 ns on `clk` and 0.034 ns on `hclk` at the slow corner, against 0.5 ns | sign-off `slack`, `clocks` |
| throughput | at most 200 cycles a macroblock | 129 (`bench_cycles_per_mb`) | sign-off `bench` |
| outline | 3:2 less the northeast 40% x 45%, fixed at RTL freeze | 2988 x 1992 um, notch from (1793, 1096) um | `scripts/check_floorplan.py` |
| starting utilization over the L core | 52% | 52.0% at the floorplan | `scripts/check_floorplan.py` |
| cells | about 30,000 placed (an estimate) | 91,716 placed in the final database without fill (13,825 flip-flops), 65,386 logic cells in synthesis. The 112-word filter window is held in flip-flops and `LINES` = 2 is the lowest setting, so the planned size is corrected to the measured count (plan, section Size) | sign-off `size` |
| area | (no figure) | 1,791,174 um2 of cells and 1,115,801 um2 of macros in a core of 5,769,914 um2 (the sign-off's figure, over the core's bounding rectangle) | sign-off |
| SRAM macros | ten, no 1024x64 | ten; no 1024x64 in the LEFs, the netlists, the final database, the GDS or any hand-off view | `scripts/check_withdrawn.py` |
| global routing | no overflow | open: 209 tracks of overflow, at most one track over in a tile, in columns under the TopMetal1 straps (r24's global route, which r29 reuses); the detailed router cleared them | r24 |
| detailed routing | no violation | no router violation, no open, no short | sign-off `routing` |
| DRC | clean, no waiver | the kit's main rules (front end, back end, wells) with no marker; the extra rule sets are left out above 10,000 cells, as at a release, and density is not checked | sign-off `drc` |
| LVS | clean | clean (the kit's macros as black boxes) | sign-off `lvs` |
| antenna | clean | no net over the ratio | sign-off `antenna` |
| slew, capacitance, fanout | within the limits at every corner | no pin over a limit | sign-off `electrical` |
| clock slew | at most 150 ps at the typical corner | at most 132.6 ps | sign-off `clocks` |
| register skew | no worse than the 0.64 ns of r08 | open: 0.641 ns at the slow corner, 0.305 ns at the fast, on the final database with the sign-off extraction (r24: 0.820 ns). Three attempts in the repair on the routed database read 0.753, 0.737 and 0.640 ns on its own extraction (runs r27 to r29) | `scripts/clock_tree.py` |
| macro clock lead | about 0.9 ns at the slow corner | 0.845 ns (AVF) to 1.110 ns (L1) at the slow corner, 0.355 to 0.475 ns at the fast; every macro pin keeps at least 0.664 ns of hold and 3.06 ns of setup at the slow corner and 0.227 ns of hold at the fast, and the plan takes the measured lead (plan, section Clock trees) | `scripts/clock_tree.py`, `scripts/macro_slack.tcl` |
| static IR drop | within 3% per rail | 0.052% on `VDD`, 0.094% on `VSS` (1.13 mV), fed at the assumed TopMetal2 crossings | sign-off `ir` |
| power | (no figure) | 84.1 mW on the sustained workload at 117.5 MHz, typical corner | sign-off `power` |
| layers | Metal1 to TopMetal1 | Metal1 to TopMetal1 | sign-off `routing` |
| full scan | eight chains, no clock mixed | 7 chains of 1,954 or 1,955 `clk` registers, 1 of 143 `hclk` registers; all 8 shift in simulation on the final netlist | `scripts/scan_shift.py` |
| clock gating | throughout | 485 gates on `clk`, 8 on `hclk`; trees within a fanout of 8 | `scripts/clock_tree.py` |

## Status

Closed: the specification and its interface document, the design review (with three reviews of redrawn floorplans and the argued mutant survivors), the reference model, the frozen RTL at `LINES` = 2, the self-checking testbench (twelve runs, all passing at RTL and on both netlists, with the row-buffer and throughput checks each shown failing on a bad input), the constraints for `func` and `shift`, the fixed outline, scan stitching, the clock trees, the floorplan of run r24, the repair on the routed database (`flow/eco.tcl`), and the hand-off views of the release run. Every check of the sign-off run on r29 passed, except `frozen`, `rebuilt` and `levels`, which had nothing to judge, and `record`, which wrote `runs/signoff.csv`, and the project's seven checks passed (`scripts/signoff.sh`). The run records r21 sign-off and fitted wire parasitics, trials r22 to r25, and r24 sign-off and repair on the routed database, runs r26 to r29, give the path from the first full pass.

Open in release 1.0, each in its `signoff/pending` with its figure (main's pending list now holds the starting utilization of release 1.1 and the clock-slew miss of run r37):

- Global routing of r24, which r29 reuses, leaves 209 tracks of overflow, one track over under the TopMetal1 straps; the detailed router clears them.
- Register skew is 0.641 ns against 0.64. The latest registers sit behind their own clock gates, which the repair does not move, and it closes the window from below only, in steps of about 0.13 ns.

Also open, without a row:

- The cell count is about three times the estimate (plan, section Size), because the filter window is held in flip-flops. It is not a limit.
- Mutant survivors `u_mv_pred.product_valid` and `u_param_cdc.start_armed`, not visible at a port within the specified reset lengths (design review, section Surviving mutants).
- The row-buffer latency is checked by an assertion in the row buffer and at the ports, but it is not printed as a `FIGURE` line of its own, because the sign-off's bench rules keep the testbench from reaching inside the design, and a flat netlist has no row-buffer address at a port.
- The stages before the eco stage of the release run were taken from run r24 by their content checksums and not rebuilt from the committed files in that run. The kit's extra DRC rule sets and the density check were not run.
- Explanatory comments in the RTL and in the flow scripts up to the clock tree are left as written, as capitalised sentences, because editing the frozen RTL or a stage's inputs would rerun the stages.

## Release 1.0

Release 1.0 is commit c95ae4e. On the release run r29, `make signoff` gave SIGNOFF PASS (30 checks passed, `frozen`, `rebuilt` and `levels` with nothing to judge, `record` written) and the project's seven checks passed, and `signoff run signoff/olmv.toml --release` then gave SIGNOFF PASS with 31 checks passed, its `record` check matching `runs/signoff.csv`. The block is one level, so `levels` has nothing to judge. The hand-off views in `build/flow/handoff` come from that run's final database (`make handoff`): GDS, the abstract LEF on the L, the netlist with and without physical cells, SPEF and Liberty at the slow, typical and fast corners, and the `func` and `shift` constraints as plain commands, with no 1024x64 macro in any of them. The pending rows that stand are global-route overflow (209 tracks, one track over under the TopMetal1 straps, cleared by the detailed router) and register skew (0.641 ns against 0.64 ns).

## Macro map

| macro | instance | type | contents | address | bank select | lower left (um), orientation |
|---|---|---|---|---|---|---|
| L0, L1 | `u_rowbuf_luma.u_bank0`, `u_bank1` | 512x64 | luma rows 14 and 15 of the macroblock row above | word column (0 to 479) | sample row of the pair (row 14 in L0) | (2185.76, 18.9) MX, (2185.76, 360.24) R0 |
| C0, C1 | `u_rowbuf_chroma.u_bank0`, `u_bank1` | 512x64 | chroma rows 6 and 7 of Cb and Cr | component x 256 + word column | sample row of the pair (row 6 in C0) | (2185.76, 556.78) MX, (2185.76, 885.96) R0 |
| AVF, AVB | `u_above_store.u_fwd`, `u_bwd` | 256x64 | forward and backward block vectors of the row above | column x 2 + word (0 to 239) | none | (20, 1596) MX, (20, 1854.38) R0 |
| FL | `u_above_store.u_flags` | 256x32 | intra, overlap, field and polarity bits of the row above | column | none | (1358.4, 1596) MX |
| CO | `u_direct.u_colocated` | 256x64 | colocated words of the current and next macroblock row | row parity x 128 + column | address bit 7 | (844.32, 1854.38) R0 |
| S0, S1 | `u_staging.u_bank0`, `u_bank1` | 256x64 | one macroblock of inverse-transform samples each | word (0 to 95) | ping-pong by macro | (17.76, 18.9) MX, (1162.08, 18.9) MX |

## Building and testing

The project needs the tools installed on this machine: Yosys (with `read_slang`), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Verilator, Icarus Verilog 13, KLayout, Python 3.11, the IHP SG13G2 kit in `$PDK_ROOT`, and `signoff`, the project's sign-off command. Only a run of `signoff` that ends in SIGNOFF PASS counts as signed off.

| command | does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | model self-check, `signoff run signoff/olmv.toml --only lock,design,bench,mutants,coverage`, the flow through global placement, the floorplan and scan check on the floorplan and the placement, `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`, `route`, `final` | the flow up to each stage, in `build/flow` (`place` includes the setup repair after placement) |
| `make eco` | the repair on the routed database (`flow/eco.tcl`): clock slew buffers and the skew chains that `flow/skew_plan.tcl` measures in a session of its own, sizing for slew and capacitance, setup and hold, each step routed and extracted at both corners, then the fill cells; `make final` and `make signoff` run it |
| `make handoff` | the hand-off views in `build/flow/handoff`: GDS, abstract LEF on the L, netlists, SPEF and Liberty at three corners, SDC |
| `make signoff` | the whole level to GDS, then `signoff run signoff/olmv.toml --record` and the project's own checks (`scripts/signoff.sh`) |
| `make check` | the floorplan and scan check on the placed database |
| `make scan-shift` | the shift simulation of every scan chain on the stitched placement |
| `make clock-report` | insertion delay, skew and macro lead of the clock trees at both corners |
| `make power-sources` | writes the feed points of the drop analysis, `signoff/power_sources.toml` |
| `make picture`, `make picture-final` | pictures of the placed and the final database |
| `scripts/four_state.sh` | the four-state Icarus simulation of the RTL |
| `python3 scripts/check_withdrawn.py` | fails on any 1024x64 SRAM in the netlists, LEFs, final database or GDS |
| `openroad -python -exit scripts/rc_fit.py DB SPEF RUN flow/rc.tcl` | fits the flow's wire parasitics to the extraction of a routed database and writes `flow/rc.tcl` |
| `CORNER=slow DB=... SPEFDIR=... openroad -exit scripts/macro_slack.tcl` | worst setup and hold slack at the pins of every macro, on a routed database with the sign-off extraction |
| `python3 tests/gen_cases.py` | regenerates the test cases in `tests/cases` from the reference model |

A stage is rebuilt when the content of its inputs changes, and each stage's settings sit in a file of their own (`flow/*.mk`). The flow runs at 7 threads up to global routing and at 8 for detailed routing (`NUM_CORES`, `ROUTE_CORES`), as runs r19 to r38 did; earlier runs used other counts, which their records give. `build/` may be a link to a cache folder.

The testbench checks both figures of the specification (plan, sections Memories and Throughput), on the RTL and on the netlists: an assertion in the row buffer holds the read to three cycles, every `rc_` word of a row held in the row buffers is compared at the port (`row buffers:` line, since the filter takes each word only three edges after its address), and the workload run prints `FIGURE cycles_per_mb` and fails above 200. The latency is not printed as a figure of its own, because the testbench cannot see inside a flat netlist. The sign-off's `faults` check applies the patches in `tests/faults` (a fourth read stage, with and without the assertion, and a starved refill) and passes only when the workload run fails on each.

The project's own checks cover what the sign-off command does not: `scripts/scan_shift.py` (every chain shifted in Verilator on the netlist), `scripts/four_state.sh` (no unknown control output after reset), `scripts/check_floorplan.py` (outline, 52% at the start, pins, macros, layers, chains), `scripts/clock_tree.py` (tree, fanout, macro lead; on the final database with the sign-off extraction) and `scripts/check_withdrawn.py`. Each was seen to fail on a bad input, except the floorplan check's test for routed wires in the notch, which has not been tried on such a database (run record r11). `scripts/rc_fit.py` was seen to stop on a cut SPEF. `runs/signoff.csv` is written by the sign-off command's `--record` (run r37).

## Layout

| folder | holds |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface, the design review, the integration notes |
| `rtl/` | the SystemVerilog, one module per file |
| `tb/` | the top-level testbench, the four-state testbench and a behavioural model of the clock-gate cell for simulations outside sign-off |
| `model/` | the reference model |
| `tests/` | the case generator, the model's self-check, the generated cases and the fault patches |
| `constraints/` | the flow's SDC and the `func` and `shift` mode files |
| `flow/` | the OpenROAD-flow-scripts settings by stage and the floorplan, macro, pin, grid, scan, clock-tree, routing and check scripts |
| `scripts/` | the project's own checks, the CI and sign-off drivers, the feed-point generator |
| `signoff/` | the sign-off configuration, the locked limits, the feed points and the pending list |
| `runs/` | the run table, the run records and the layout picture |
