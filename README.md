# OLMV

OLMV is the VC-1 overlap-smoothing and motion-vector neighbour unit of a dual-stream 1080i set-top decoder. It smooths the 8x8 block edges of intra blocks on the unclamped 16-bit inverse-transform output, predicts and reconstructs motion vectors from their neighbours (median of three, hybrid prediction, field scaling, field and frame averaging, pullback, range wrap), scales colocated vectors for direct B macroblocks and writes the anchor vectors out, and gives motion compensation the reference field and intensity compensation of every block. It is one flat hardened block on IHP SG13G2 at 117.5 MHz, with ten single-port SRAM macros and an L-shaped outline whose notch holds the reconstruction and deblocking block.

![olmv](runs/olmv_routed.png)

The picture is the routed block of run r21 (macros green, signal wires over the cells, pins at the edges, the notch at the top right).

The block is not signed off. The RTL is frozen and the outline fixed at 2988 x 1992 um. The last full sign-off run is that of run r21 (commit 2890d72, `runs/signoff.csv`): routing, LVS, hold, IR drop, power and the main DRC rules are clean there, and setup, antennas, slew and capacitance and the clock slew at the typical corner are not. The setup miss came from the flow's wire model, whose Metal5 capacitance was under half of the extracted one. The wire parasitics are now fitted to extraction, and the vector stores have been redrawn in two rows facing one channel (run r24, the committed floorplan), which reads -0.198 ns at global routing against -3.39 ns for the old stack with the same parasitics. On the routed database of r24, before the repair that follows routing, the sign-off's own checks meet setup at every corner (+0.376 ns) and pass routing and antennas; its full sign-off run has not been made yet.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner with OCV | 117.5 MHz (8.51 ns) | committed floorplan: met, WNS +0.376 ns in `func` and `shift` at every corner on the routed database with the sign-off extraction (before `make eco`). r21: -3.219 ns, 188 of 28,768 endpoints, on the direct unit's nets round the old vector stack | r24 routed (`--only`); r21 sign-off |
| setup at the fast corner, `hclk`, scan shift | met | met in `func` and `shift` at the fast and typical corners, `hclk` met, `shift` met at the slow corner | r21 sign-off |
| hold | met at the fast corner (and the slow) | r21: met in both modes at every corner (worst +0.023 ns); the r11 miss on the scan input of `u_above_store.right_low[60]` is gone. r24 before `make eco`: -0.062 ns at the fast corner on 44 endpoints (`it_data` input registers), which `make eco` repairs | r21 sign-off; r24 routed |
| port budgets | the locked limits | met: port skew 0.264 ns on `clk` and 0.041 ns on `hclk` at the slow corner, against 0.5 ns | r21 sign-off |
| throughput | at most 200 cycles a macroblock | 129 (`bench_cycles_per_mb`) | r21 sign-off, bench on the frozen RTL |
| outline | 3:2 less the northeast 40% x 45%, fixed at RTL freeze | 2988 x 1992 um, notch from (1793, 1096) um | r21 |
| starting utilization over the L core | 52% | 52.0% at the floorplan | r21, `scripts/check_floorplan.py` |
| cells | about 30,000 placed (an estimate) | 91,866 in the final database without fill (13,825 flip-flops), 65,386 logic cells in synthesis. The 112-word filter window is held in flip-flops and `LINES` = 2 is the lowest setting, so the planned size is corrected to the measured count (plan, section Size) | r21 sign-off |
| area | (no figure) | 1,790,900 um2 of cells and 1,115,800 um2 of macros in a core of 5,769,900 um2 | r21 sign-off |
| SRAM macros | ten, no 1024x64 | ten; no 1024x64 in the LEFs, the netlists, the final database or the GDS (`check_withdrawn.py`) | r21 |
| global routing | no overflow | 209 tracks of overflow, at most one track over in a tile, in columns under the TopMetal1 straps, which detailed routing cleared (no violation after 8 rounds; r21: 30 tracks, 13 rounds) | r24 |
| detailed routing | no violation | no router violation; sign-off `routing`: no open, no short | r21 sign-off |
| DRC | clean, no waiver | the kit's main rules (front end, back end, wells) and four of the six extra rule sets with no marker; the two other extra sets were stopped after 100 minutes, and the extra sets are now left out as at a release | r21 sign-off |
| LVS | clean | clean (the kit's macros as black boxes) | r21 sign-off |
| antenna | clean | r24 routed: passes after four rounds of diodes (941, 41, 4, 1 nets). r21: 6 nets at ratios of 201 to 212, left by the single round in `make eco`, which now repairs up to three rounds | r24 routed; r21 sign-off |
| slew, capacitance, fanout | within the limits at every corner | r24 routed: 2 pins over the capacitance limit (388.7 fF against 300), no slew or fanout miss. r21: 258 slew and 92 capacitance pins at the slow corner | r24 routed; r21 sign-off |
| clock slew | at most 150 ps at the typical corner | r24 routed: 6 pins at up to 201.8 ps (`u_edge_filter.gather_select`). r21: 10 pins at up to 237.6 ps | r24 routed; r21 sign-off |
| register skew | no worse than the 0.64 ns of r08 | 0.621 ns at the slow corner, 0.257 ns at the fast, on the final database with the sign-off extraction | r21, `scripts/clock_tree.py` |
| macro clock lead | about 0.9 ns at the slow corner | 0.908 ns (S1) to 1.161 ns (L0, L1) at the slow corner, 0.390 to 0.481 ns at the fast, on the final database with the sign-off extraction; every macro pin keeps at least 0.727 ns of hold and 3.21 ns of setup at the slow corner and 0.271 ns of hold at the fast (plan, section Clock trees) | r21, `scripts/clock_tree.py`, `scripts/macro_slack.tcl` |
| static IR drop | within 3% per rail | 0.043% on `VDD` (0.52 mV), 0.05% on `VSS` (0.60 mV), fed at the assumed TopMetal2 crossings | r21 sign-off |
| power | (no figure) | 82.6 mW on the sustained workload at 117.5 MHz, typical corner | r21 sign-off |
| layers | Metal1 to TopMetal1 | Metal1 to TopMetal1 | r21 sign-off |
| full scan | eight chains, no clock mixed | 7 chains of 1,954 or 1,955 `clk` registers, 1 of 143 `hclk` registers; all 8 shift in simulation on the final netlist (`scripts/scan_shift.py`) | r21 |
| clock gating | throughout | 485 gates on `clk`, 8 on `hclk`; trees within a fanout of 8 | r21 |

## Status

Closed: the specification and its interface document (with the outcome of every request that meets another on a register or a macro), the design review (with three reviews of redrawn floorplans and the argued mutant survivors), the reference model, the frozen RTL at `LINES` = 2, the self-checking testbench (twelve runs, all passing at RTL and at gate level in the `gatesim` check of the r21 sign-off run, with the row-buffer and throughput checks each shown failing on a bad input), the constraints for `func` and `shift`, the fixed outline, scan stitching, the clock trees, the project's own checks on the final database of r21, hand-off constraints written as plain commands, and the withdrawn-macro check on every hand-off view. Of the sign-off run on r21, `lock`, `design`, `size`, `structure`, `bench`, `equiv`, `crossings`, `placement`, `coverage`, `grid`, `parasitics`, `rtl`, `corners`, `power`, `gatesim`, `mutants`, `exceptions`, `constrained`, `sdc`, `macros`, `ir`, `goals` and `faults` passed, and `routing` and `lvs` failed only because their pending rows had to go (run record r21 sign-off and fitted wire parasitics, trials r22 to r25). The verdict of that run was SIGNOFF FAIL for those two rows and the unwritten record; with them gone, what stays open is listed below.

Open, each with its figure in `signoff/pending`:

- The full sign-off of r24 after `make eco`: its routed database meets setup, routing and antennas in the sign-off's own checks, and misses hold by 0.062 ns before the repair. DRC, LVS and the rest have not run on it.
- Capacitance on 2 pins and clock slew on 6 pins at the typical corner, on the routed database of r24.
- Global routing of r24 leaves 209 tracks of overflow, one track over under the TopMetal1 straps.
- The macro clock lead of r24 at global routing is 0.662 ns at AVF and 0.751 ns at AVB, whose lead buffers hang on a tree net that runs round AVF, and register skew there is 0.863 ns (design review, row F15). A higher lead target restored the lead but raised the skew (trial r25).
- The cell count is about three times the estimate (plan, section Size), because the filter window is held in flip-flops. It is not a limit.
- Mutant survivors `u_mv_pred.product_valid` and `u_param_cdc.start_armed`, not visible at a port within the specified reset lengths (design review, section Surviving mutants).
- The row-buffer latency is checked by an assertion and at the ports but is not printed as a figure of its own, because the testbench cannot see inside a flat netlist.
- No release has been made, and the hand-off views are still those of run r11.
- Most explanatory comments in the RTL and the flow scripts are capitalised sentences, against the team's lower-case style; they are left until the flow's stage inputs may change, since editing them reruns the stages.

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
| `make eco` | the repair of slew, capacitance, setup and hold on the routed database (`flow/eco.tcl`), after extraction at both corners, then the fill cells; `make final` and `make signoff` run it |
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

A stage is rebuilt when the content of its inputs changes, and each stage's settings sit in a file of their own (`flow/*.mk`). The flow runs at 7 threads up to global routing and at 8 for detailed routing (`NUM_CORES`, `ROUTE_CORES`), as runs r19 to r24 did; earlier runs used other counts, which their records give. `build/` may be a link to a cache folder.

The testbench checks both figures of the specification (plan, sections Memories and Throughput), on the RTL and on the netlists: an assertion in the row buffer holds the read to three cycles, every `rc_` word of a row held in the row buffers is compared at the port (`row buffers:` line, since the filter takes each word only three edges after its address), and the workload run prints `FIGURE cycles_per_mb` and fails above 200. The latency is not printed as a figure of its own, because the testbench cannot see inside a flat netlist. The sign-off's `faults` check applies the patches in `tests/faults` (a fourth read stage, with and without the assertion, and a starved refill) and passes only when the workload run fails on each.

The project's own checks cover what the sign-off command does not: `scripts/scan_shift.py` (every chain shifted in Verilator on the netlist), `scripts/four_state.sh` (no unknown control output after reset), `scripts/check_floorplan.py` (outline, 52% at the start, pins, macros, layers, chains), `scripts/clock_tree.py` (tree, fanout, macro lead; on the final database with the sign-off extraction) and `scripts/check_withdrawn.py`. Each was seen to fail on a bad input, except the floorplan check's test for routed wires in the notch, which has not been tried on such a database (run record r11). `scripts/rc_fit.py` was seen to stop on a cut SPEF. `runs/signoff.csv` is written by the sign-off command's `--record` (run r21).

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
