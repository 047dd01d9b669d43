# OLMV

OLMV is the VC-1 overlap-smoothing and motion-vector neighbour unit of a dual-stream 1080i set-top decoder. It smooths the 8x8 block edges of intra blocks on the unclamped 16-bit inverse-transform output, predicts and reconstructs motion vectors from their neighbours (median of three, hybrid prediction, field scaling, field and frame averaging, pullback, range wrap), scales colocated vectors for direct B macroblocks and writes the anchor vectors out, and gives motion compensation the reference field and intensity compensation of every block. It is one flat hardened block on IHP SG13G2 at 117.5 MHz, with ten single-port SRAM macros and an L-shaped outline whose notch holds the reconstruction and deblocking block.

![olmv](runs/olmv_routed.png)

The picture is the routed block of run r11 (macros green, signal wires over the cells, pins at the edges, the notch at the top right), whose floorplan has since been redrawn.

The block is not signed off. The RTL is frozen and the outline fixed at 2988 x 1992 um. Run r11 was the first full pass to GDS and through the whole sign-off run, and its detailed routing failed over the staging bank S1, which stood between its channel and the edge filter. The floorplan has been redrawn from the data flow so that no bank stands between its logic and its consumer, and in run r21 its global routing leaves 30 tracks of overflow against 2,424 in r11, and detailed routing and three rounds of antenna repair end with no violation. The sign-off `routing`, `antenna` and `rtl` checks, run alone on its routed database, pass. The full sign-off run on r21 has not been made yet, so the sign-off figures below are still those of r11, and each row names its run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner with OCV | 117.5 MHz (8.51 ns) | `func`: WNS -2.95 ns, 372 of 28,509 endpoints miss, TNS -307.9 ns (sign-off, extracted); placed WNS -0.05 ns after repair, within the plan's -0.43 ns | r11 |
| setup at the fast corner, `hclk`, scan shift | met | met in `func` and `shift` at the fast and typical corners, `hclk` met, `shift` met at the slow corner | r11 sign-off |
| hold | met at the fast corner (and the slow) | -0.27 ns at the fast corner (11 endpoints), -0.67 ns at the slow (2), on the scan input of `u_above_store.right_low[60]` | r11 sign-off |
| throughput | at most 200 cycles a macroblock | 129 (`bench_cycles_per_mb`) | r11 sign-off, bench on the frozen RTL |
| outline | 3:2 less the northeast 40% x 45%, fixed at RTL freeze | 2988 x 1992 um, notch from (1793, 1096) um | r11 |
| starting utilization over the L core | 52% | 52.0% at the floorplan, 61.1% at the end (`scripts/check_floorplan.py`) | r11 |
| cells | about 30,000 placed (an estimate) | 88,916 in the final database without fill (13,656 flip-flops, 21,770 buffers of all kinds, 535 clock gates); 65,396 logic cells in synthesis. The 112-word filter window is held in flip-flops and `LINES` = 2 is the lowest setting, so the planned size is corrected to the measured count (plan, section Size) | r11, r21 synthesis |
| area | (no figure) | 1,757,300 um2 of cells and 1,115,800 um2 of macros in a core of 4,699,182 um2 | r11 |
| SRAM macros | ten, no 1024x64 | ten; no 1024x64 in the LEFs, the netlists, the final database or the GDS (`check_withdrawn.py`) | r11 |
| global routing | no overflow | 30 tracks of overflow (23 on Metal5, 7 on Metal3), one track over in single tiles under TopMetal1 straps; 2,424 in r11 | r21 |
| detailed routing | no violation | no router violation after 13 rounds, 61 minutes at 8 threads (r11: 6,577 after nine rounds, 6,112 over the staging bank S1) | r21 |
| DRC | clean, no waiver | not complete: the parts of the kit's deck that ended report 847 markers, all in the back-end metal rules over the routing violations (M5.b 391, TM1.b 216, M4.b 155, M4.e 56 and 29 others); two rule sets were still running after 100 minutes when the session ended | r11 sign-off |
| LVS | clean | fails on 22 shorts that follow the routing violations | r11 sign-off |
| antenna | clean | passes on the routed database before the repair and fill (`--only antenna`); 977 nets were repaired in three rounds with 1,786 diodes (r11: 1,204 nets, repair left out) | r21 |
| static IR drop | within 3% per rail | 0.05% on `VDD` (0.60 mV), 0.06% on `VSS` (0.67 mV), fed at the assumed TopMetal2 crossings | r11 sign-off |
| power | (no figure) | 84.3 mW on the sustained workload at 117.5 MHz, typical corner | r11 sign-off |
| layers | Metal1 to TopMetal1 | Metal1 to TopMetal1 | r11 |
| full scan | eight chains, no clock mixed | 7 chains of 1,930 or 1,931 `clk` registers, 1 of 140 `hclk` registers; all 8 shift in simulation on the final netlist (`scripts/scan_shift.py`) | r11 |
| clock gating | throughout | 527 gates on `clk`, 8 on `hclk`; trees within a fanout of 8 | r11 |
| macro clock lead | about 0.9 ns at the slow corner | 0.836 ns (S1) to 1.019 ns (S0) on the tree database, 0.33 to 0.49 ns at the fast corner; r11's final database gave 0.54 to 1.11 ns (global-route estimate) | r21, `scripts/clock_tree.py` |

## Status

Closed: the specification and its interface document (with the outcome of every request that meets another on a register or a macro), the design review (with two reviews of the redrawn floorplans and the argued mutant survivors), the reference model, the frozen RTL at `LINES` = 2, the self-checking testbench (twelve runs, all passing at RTL and at gate level, with the row-buffer and throughput checks each shown failing on a bad input), the constraints for `func` and `shift`, the fixed outline, scan stitching, the clock trees, GDS and the hand-off views of run r11, and the project's own checks on the final database of r11, each seen to fail on a bad input. Of the sign-off run on r11, `lock`, `design`, `size`, `bench`, `coverage`, `mutants`, `gatesim`, `equiv`, `structure`, `crossings`, `placement`, `macros`, `grid`, `power`, `ir`, `parasitics`, `corners`, `sdc`, `constrained` and `exceptions` passed. Synthesis now keeps register names, and the `rtl` check passes on the floorplan database of the new netlist.

Run r21, with the redrawn floorplan, left 30 tracks of overflow at global routing, and its detailed routing ended with no violation after 13 rounds, and antenna repair with none after three rounds of diodes (runs/r15-floorplans-from-the-data-flow.rst). The repair on the routed database (`make eco`), the final stage, GDS and the sign-off run on r21 had not ended when the session ended, so the sign-off rows below are still those of r11.

Open, each with its figure in `signoff/pending`:

- Routing, LVS, DRC and antennas: the full sign-off judged them only on r11, whose detailed routing failed over S1. On the routed database of r21 (before `make eco` and fill) the `routing` and `antenna` checks pass when run alone; DRC and LVS have not run on it.
- Setup: -2.95 ns at the slow corner on r11. On r21, -0.584 ns on 7 endpoints after the repair at global routing (direct-unit logic placed in the vector channel), outside the 5% of the period asked before detailed routing; `make eco` is to take it on the routed database, where it has not yet run. Hold on r21 at global routing is +0.021 ns.
- Electrical and clock slew: figures of r11; r21 repairs with 20% of the slew and capacitance limits in hand and again on the routed database.
- Macro clock lead: 0.836 ns at S1 (0.94 to 1.02 ns elsewhere) on the tree database of r21 at the slow corner; skew at the registers there is 0.608 ns against the 0.64 ns of r08.
- The sign-off figures are not recorded in `runs/signoff.csv` until a full run with `--record` lands.
- The cell count is about three times the estimate (plan, section Size), held by the filter window in flip-flops; it is no limit.
- Mutant survivors `u_mv_pred.product_valid` and `u_param_cdc.start_armed`, not visible at a port within the specified reset lengths (design review, section Surviving mutants).
- The row-buffer latency is checked by an assertion and at the ports but is not printed as a figure of its own, because the testbench cannot see inside a flat netlist.

## Macro map

| macro | instance | type | contents | address | bank select | lower left (um), orientation |
|---|---|---|---|---|---|---|
| L0, L1 | `u_rowbuf_luma.u_bank0`, `u_bank1` | 512x64 | luma rows 14 and 15 of the macroblock row above | word column (0 to 479) | sample row of the pair (row 14 in L0) | (2185.76, 18.9) MX, (2185.76, 360.24) R0 |
| C0, C1 | `u_rowbuf_chroma.u_bank0`, `u_bank1` | 512x64 | chroma rows 6 and 7 of Cb and Cr | component x 256 + word column | sample row of the pair (row 6 in C0) | (2185.76, 556.78) MX, (2185.76, 885.96) R0 |
| AVF, AVB | `u_above_store.u_fwd`, `u_bwd` | 256x64 | forward and backward block vectors of the row above | column x 2 + word (0 to 239) | none | (20, 1645) MX, (20, 1854.38) R0 |
| FL | `u_above_store.u_flags` | 256x32 | intra, overlap, field and polarity bits of the row above | column | none | (20, 1311) MX |
| CO | `u_direct.u_colocated` | 256x64 | colocated words of the current and next macroblock row | row parity x 128 + column | address bit 7 | (20, 1521) R0 |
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
| `python3 tests/gen_cases.py` | regenerates the test cases in `tests/cases` from the reference model |

A stage is rebuilt when the content of its inputs changes, and each stage's settings sit in a file of their own (`flow/*.mk`). The flow runs at 7 threads up to global routing and at 8 for detailed routing (`NUM_CORES`, `ROUTE_CORES`), the counts at which the recorded runs repeat. `build/` may be a link to a cache folder.

The testbench checks both figures that the requirements name, on the RTL and on the netlists: an assertion in the row buffer holds the read to three cycles, every `rc_` word of a row held in the row buffers is compared at the port (`row buffers:` line, since the filter takes each word only three edges after its address), and the workload run prints `FIGURE cycles_per_mb` and fails above 200. The latency is not printed as a figure of its own, because the testbench cannot see inside a flat netlist. The sign-off's `faults` check applies the patches in `tests/faults` (a fourth read stage, with and without the assertion, and a starved refill) and passes only when the workload run fails on each.

The project's own checks cover what the sign-off command does not: `scripts/scan_shift.py` (every chain shifted in Verilator on the netlist), `scripts/four_state.sh` (no unknown control output after reset), `scripts/check_floorplan.py` (outline, 52% at the start, pins, macros, layers, chains), `scripts/clock_tree.py` (tree, fanout, macro lead) and `scripts/check_withdrawn.py`. Each was seen to fail on a bad input.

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
