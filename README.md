# OLMV

OLMV is the VC-1 overlap-smoothing and motion-vector neighbour unit of a dual-stream 1080i set-top decoder. It smooths the 8x8 block edges of intra blocks on the unclamped 16-bit inverse-transform output, predicts and reconstructs motion vectors from their neighbours (median of three, hybrid prediction, field scaling, field and frame averaging, pullback, range wrap), scales colocated vectors for direct B macroblocks and writes the anchor vectors out, and gives motion compensation the reference field and intensity compensation of every block. It is one flat hardened block on IHP SG13G2 at 117.5 MHz, with ten single-port SRAM macros and an L-shaped outline whose notch holds the reconstruction and deblocking block.

![olmv](runs/r40_routed.png)

The picture is the final database of run r40, the release run of release 1.1 (macros green, signal wires over the cells, pins at the edges, the notch at the top right).

The block is signed off and released as release 1.1, commit 80db47f, made by run r40: a clean clone of main at 1d2edb8 with an empty build folder, where `make signoff` at the pinned thread counts built every stage from the committed files (the clone was brought to 65ede9e, which changes no stage input, before its eco stage, and to b0452ff, documents only, before its sign-off run). `make signoff` gave SIGNOFF PASS, with the project's seven checks passing, and `signoff run signoff/olmv.toml --release` on commit 80db47f, which adds the run's record and picture, then gave SIGNOFF PASS. The figures below are those of r40 (`runs/signoff.csv`, run record r40). One target stays open in release 1.1: the starting utilization, 50.1% against 52%, since its box was derived from a single arrangement of the row banks with 90 um pockets. Main's floorplan meets it, as the next section says, but has not been signed off. Release 1.0 (commit c95ae4e) stays buildable from its commit, and its figures are kept below.

## Main beyond release 1.1

Main holds the RTL and the floorplan of release 1.2, which is not yet made. No stage after global routing has been built on them, and none of the figures below is theirs; the release and its figures remain those of release 1.1.

- The edge filter steps each horizontal edge over the window's own columns, lets lines without a vertical edge skip the lanes and has a sixth row in its pool (commit adfc312, plan, section Narrow pictures). On the RTL a picture one macroblock wide takes 192 cycles a further macroblock and a 2 x 2 picture 177, against 263 and 202 in release 1.1, and the workload run gives 161 (run r43, `scripts/interval_probe.py`). The sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks pass on that RTL (the two mutant survivors as before), `faults` passes on its synthesized netlist with the three patches, and `scripts/four_state.sh` passes. The netlist simulations (`gatesim`) need the final netlist and have not been run.
- The comments of every RTL unit are in the team's style. `scripts/rtl_equiv.sh adfc312` reads all 19 units equal to the RTL of the floorplan trials, and on a copy with one changed constant in `olmv_regs` it reads `differs` and exits 1.
- The outline is 2665 x 1777 um, notch from (1599, 977) um, which gives 52.0% over the core of the L, and the macros stand as trial C placed them: the staging banks facing each other on the west edge with `it_` at their pocket's mouth, the four row banks under the notch with 83.54 um pockets, and the vector stores in three rows (plan, section Floorplan). Three arrangements were built to global routing on the frozen netlist, and all three routed with no overflow and met setup after the repair at global routing (runs r44 to r46).
- The `clk` tree is fed from a `sg13g2_buf_16` at its pin and clusters its leaves under `sg13g2_buf_8`. On the tree database of the frozen floorplan the slow-corner insertion is 2.987 to 3.713 ns and the register skew 0.726 ns, against 3.290 to 4.071 ns and 0.781 ns with the tree builder's defaults (run r47). Routing, the eco stage's skew chains and the workload power have not been run on it.
- The eco stage unroutes the nets of a change in the order of their names, not of their memory addresses, and repeats bit for bit at 8 threads: two runs from release 1.1's routed database gave the same databases, in 5,902 and 5,395 s against 6,844 s (run r42).

## Release 1.1 against release 1.0

Release 1.1 replaces the edge filter's 112-word window with a streaming filter (a pool of five row registers, which serves as the row under assembly and a four-row delay line) and splits each staging macro into two 128-word slots, with `it_` at most one macroblock ahead of the filter (plan, section Sample pipeline). Ports, word order, sideband, register map, clocks, modes and the ten macros stay as they are, and the locked testbench is unchanged. The outline shrinks from 2988 x 1992 um to 2697 x 1798 um.

| item | release 1.0 (run r29) | release 1.1 (run r40) | from |
|---|---|---|---|
| placed cells | 91,716 | 61,844 | sign-off `size` |
| flip-flops | 13,825 | 6,791 | sign-off |
| cell area | 1,791,174 um2 | 1,042,021 um2 | sign-off |
| die area (bounding box) | 2988 x 1992 um, 5,952,096 um2 | 2697 x 1798 um, 4,849,206 um2 | sign-off, `scripts/check_floorplan.py` |
| utilization over the core of the L | 52.0% at the floorplan | 50.1% at the floorplan (listed as a miss: the 52% box cannot hold the row banks), 56.6% in the final database | `scripts/check_floorplan.py` |
| `clk` insertion delay, slow corner | 3.99 to 4.63 ns at the registers (eco stage's extraction) | 3.759 to 4.344 ns, mean 3.999 | `scripts/clock_tree.py` |
| `clk` insertion delay, fast corner | not on record | 1.594 to 1.929 ns, mean 1.731 | `scripts/clock_tree.py` |
| register skew | 0.641 ns slow, 0.305 ns fast | 0.585 ns slow, 0.335 ns fast | `scripts/clock_tree.py` |
| worst setup slack | +0.377 ns | +0.122 ns | sign-off `slack` |
| worst hold slack | +0.017 ns | +0.025 ns | sign-off `slack` |
| power on the workload | 84.1 mW | 39.1 mW (clock network 17.0 mW) | sign-off `power` |
| `cycles_per_mb` | 129 | 169 | sign-off `bench` |

The workload interval is 169 cycles a macroblock against release 1.0's 129, within the bound of 200. A picture one macroblock wide takes 263 cycles for each macroblock after the first, against 189 in release 1.0 and the sustained figure of 200 (run r33, design review row W7); that is open.

## Targets and results

| target | specification | measured in run r40 (release 1.1) | from |
|---|---|---|---|
| core clock, setup at the slow corner with OCV | 117.5 MHz (8.51 ns) | met, WNS +0.122 ns in `func` (+4.260 ns in `shift`) at the slow corner | sign-off `slack` |
| setup at the typical and fast corners, `hclk`, scan shift | met | met in `func` and `shift` at every corner (+1.741 and +2.421 ns in `func`), `hclk` met | sign-off `slack` |
| hold | met at the fast corner (and the slow) | met in both modes at every corner, worst +0.025 ns at the fast corner, +0.115 ns at the slow | sign-off `slack` |
| port budgets | the locked limits | met; port skew 0.171 ns at the slow corner, against 0.5 ns (0.549 ns before the skew plan, run r32) | sign-off `slack`, `clocks` |
| throughput | at most 200 cycles a macroblock | 169 (`bench_cycles_per_mb`); 263 for a picture one macroblock wide (open, run r33) | sign-off `bench` |
| outline | 3:2 less the northeast 40% x 45%, fixed at RTL freeze | 2697 x 1798 um, notch from (1618, 989) um | `scripts/check_floorplan.py` |
| starting utilization over the L core | 52% | open: 50.1% at the floorplan; the outline is set by the four row banks under the notch | `scripts/check_floorplan.py` |
| cells | about 30,000 placed (an estimate) | 61,844 placed in the final database without fill (6,791 flip-flops), 46,161 logic cells. `LINES` = 2 is the setting nearest the estimate (plan, section Size) | sign-off `size` |
| area | (no figure) | 1,042,021 um2 of cells and 1,115,801 um2 of macros in a core of 4,688,355 um2 (the sign-off's figure, over the core's bounding rectangle) | sign-off |
| SRAM macros | ten, no 1024x64 | ten; no 1024x64 in the LEFs, the netlists, the final database, the GDS or any hand-off view | `scripts/check_withdrawn.py` |
| global routing | no overflow | no overflow on any layer (run r40's global route) | flow log |
| detailed routing | no violation | no router violation, no open, no short | sign-off `routing` |
| DRC | clean, no waiver | the kit's main rules (front end, back end, wells) with no marker; the extra rule sets are left out above 10,000 cells, as at a release, and density is not part of the sign-off; the kit's density rules, run once on the release GDS, fail on the minimum densities, since the block has no fill (run r41) | sign-off `drc` |
| LVS | clean | clean (the kit's macros as black boxes) | sign-off `lvs` |
| antenna | clean | no net over the ratio | sign-off `antenna` |
| slew, capacitance, fanout | within the limits at every corner | no pin over a limit | sign-off `electrical` |
| clock slew | at most 150 ps at the typical corner | at most 127.7 ps | sign-off `clocks` |
| register skew | no worse than the 0.64 ns of r08 | 0.585 ns at the slow corner, 0.335 ns at the fast, on the final database with the sign-off extraction, after the measured skew chains of the eco stage (run records r37 and r40; 0.953 ns before them, run r32) | `scripts/clock_tree.py` |
| macro clock lead | about 0.9 ns at the slow corner | 1.045 ns (S0) to 1.321 ns (CO) at the slow corner, 0.413 ns (S0) to 0.558 ns (CO) at the fast; every macro pin keeps at least 0.627 ns of hold and 3.445 ns of setup at the slow corner and 0.216 ns of hold at the fast, and the plan takes the measured lead (plan, section Clock trees) | `scripts/clock_tree.py`, `scripts/macro_slack.tcl` |
| static IR drop | within 3% per rail | 0.053% on the worse rail, fed at the assumed TopMetal2 crossings | sign-off `ir` |
| power | (no figure) | 39.1 mW on the sustained workload at 117.5 MHz, typical corner | sign-off `power` |
| layers | Metal1 to TopMetal1 | Metal1 to TopMetal1 | sign-off `routing` |
| full scan | eight chains, no clock mixed | 7 chains on `clk`, 1 on `hclk`; all 8 shift in simulation on the final netlist | `scripts/scan_shift.py` |
| clock gating | throughout | 165 gates on `clk`, 8 on `hclk` at the final database; trees within a fanout of 8 | `scripts/clock_tree.py` |

## Status

Closed: the specification and its interface document, the design review (with the reviews of the redrawn floorplans, of the streaming filter and the staging, and the argued mutant survivors), the reference model, the frozen RTL at `LINES` = 2, the self-checking testbench (twelve runs, all passing at RTL and on both netlists, with the row-buffer and throughput checks each shown failing on a bad input), the constraints for `func` and `shift`, the fixed outline, scan stitching, the clock trees, the floorplan, the repair on the routed database (`flow/eco.tcl`, with the skew plan of `flow/skew_plan.tcl`), and the hand-off views of the release run. Every check of the sign-off run of r40 passed, except those with nothing to judge, and the project's seven checks passed (`scripts/signoff.sh`).

Open:

- Starting utilization 50.1% against 52% in release 1.1: its box could not hold the four row banks under the notch with 90 um pockets. Main's floorplan gives 52.0% (run r46), which only release 1.2 will sign off.
- In release 1.1 a picture one macroblock wide takes 263 cycles a macroblock after the first, over the sustained figure of 200 (design review, row W7, run r33); full-width pictures take 169. Main's RTL takes 192 (run r43).
- The cell count is about twice the estimate of 30,000 (plan, section Size). It is not a limit.
- Mutant survivors `u_mv_pred.product_valid` and `u_param_cdc.start_armed`, not visible at a port within the specified reset lengths (design review, section Surviving mutants).
- The row-buffer latency is checked by an assertion in the row buffer and at the ports, but it is not printed as a `FIGURE` line of its own, because the sign-off's bench rules keep the testbench from reaching inside the design, and a flat netlist has no row-buffer address at a port.
- The release's database comes from an eco stage that did not repeat: runs r39 and r40 parted in the first repair round's routing (setup +0.143 and +0.122 ns, hold +0.024 and +0.025 ns), because the stage unrouted nets in the order of their memory addresses. The stage now unroutes them by name, and two runs from r40's routed database gave bit for bit the same databases at 8 threads, at +0.144 ns setup and +0.025 ns hold, in 5,902 and 5,395 s against 6,844 s (run record r42). That database has not been signed off, so the release is r40's database, and the hand-off views are written from it.
- The kit's extra DRC rule sets were not run. The kit's density rules, run once on the GDS of release 1.1 outside the sign-off (run r41), fail on every minimum density: the block has no fill, and Activ reads 24.8%, Metal1 22.0%, Metal2 to Metal5 11.4 to 17.8%, TopMetal1 12.3% and TopMetal2 0% against minimums of 35% (25% for the top metals); no maximum is exceeded. Fill is left to the chip (integration notes).
- Release 1.1 leaves explanatory comments in its RTL units other than the edge filter and the staging, and in its flow scripts up to the clock tree, as capitalised sentences. Main has brought them to the team's style, except the header that `scripts/rc_fit.py` writes into `flow/rc.tcl`.

## Release 1.1

Release 1.1 is commit 80db47f, made by run r40 as above. `make signoff` from the empty build folder gave SIGNOFF PASS (29 checks passed; `lock` compared nothing, since the clone stood outside the project folder that holds the locked limits, `frozen`, `rebuilt` and `levels` had nothing to judge, and `record` wrote `runs/signoff.csv`) and the project's seven checks passed, and `signoff run signoff/olmv.toml --release` on a clean clone of 80db47f with r40's build folder then gave SIGNOFF PASS (31 checks passed, among them `lock` against the locked limits and `record` against `runs/signoff.csv`; `frozen`, `rebuilt` and `levels` had nothing to judge). The hand-off views in `build/flow/handoff` come from r40's final database (`make handoff`): GDS, the abstract LEF on the L, the netlist with and without physical cells, SPEF and Liberty at the slow, typical and fast corners, each corner in a session of its own, and the `func` and `shift` constraints as plain commands; `scripts/check_withdrawn.py` finds no 1024x64 macro in any of them. The pending row that stands is the starting utilization (50.1% against 52%).

Release 1.1 was first made at commit 9328f07 by run r39, whose build folder took the stages up to detailed routing from run r37 by their content checksums instead of building them; its sign-off and release runs also gave SIGNOFF PASS (run record r39). It was made again from r40, since a release is built from an empty build folder.

## Release 1.0

Release 1.0 is commit c95ae4e. On the release run r29, `make signoff` gave SIGNOFF PASS (30 checks passed, `frozen`, `rebuilt` and `levels` with nothing to judge, `record` written) and the project's seven checks passed, and `signoff run signoff/olmv.toml --release` then gave SIGNOFF PASS with 31 checks passed. Its build folder held the stages up to detailed routing from run r24, whose inputs the content checksums showed unchanged. Its figures against release 1.1 are in the table above; the others were: port skew 0.242 ns on `clk`, clock slew at most 132.6 ps, macro lead 0.845 to 1.110 ns at the slow corner, IR drop 0.094%, 209 tracks of global-route overflow under the TopMetal1 straps (cleared by the detailed router), on a 2988 x 1992 um outline with the notch from (1793, 1096) um. Its pending rows were global-route overflow and register skew (0.641 ns against 0.64 ns). Its routed picture is `runs/olmv_routed.png`.

## Macro map

The map of main's floorplan, which is release 1.2's. Releases 1.1 and 1.0 used the earlier arrangement on their outlines of 2697 x 1798 um and 2988 x 1992 um, and a staging macro of release 1.0 held one macroblock.

| macro | instance | type | contents | address | bank select | lower left (um), orientation |
|---|---|---|---|---|---|---|
| L0, L1 | `u_rowbuf_luma.u_bank0`, `u_bank1` | 512x64 | luma rows 14 and 15 of the macroblock row above | word column (0 to 479) | sample row of the pair (row 14 in L0) | (1862.72, 18.9) MX, (1862.72, 293.78) R0 |
| C0, C1 | `u_rowbuf_chroma.u_bank0`, `u_bank1` | 512x64 | chroma rows 6 and 7 of Cb and Cr | component x 256 + word column | sample row of the pair (row 6 in C0) | (1862.72, 490.12) MX, (1862.72, 765.0) R0 |
| AVF, AVB | `u_above_store.u_fwd`, `u_bwd` | 256x64 | forward and backward block vectors of the row above | column x 2 + word (0 to 239) | none | (17.76, 1380.54) MX, (17.76, 1638.92) R0 |
| FL | `u_above_store.u_flags` | 256x32 | intra, overlap, field and polarity bits of the row above | column | none | (1164.48, 1380.54) MX |
| CO | `u_direct.u_colocated` | 256x64 | colocated words of the current and next macroblock row | row parity x 128 + column | address bit 7 | (17.76, 1256.76) R0 |
| S0, S1 | `u_staging.u_bank0`, `u_bank1` | 256x64 | two macroblocks of inverse-transform samples each, one a 128-word slot | slot x 128 + word (0 to 95, 128 to 223) | macroblock bit 0 selects the macro, bit 1 the slot | (17.76, 18.9) MX, (17.76, 300.24) R0 |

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
| `python3 scripts/interval_probe.py` | the cycles a further macroblock of each picture shape of the `small` case and the workload's `cycles_per_mb` on the RTL; fails above 200 or 169 (`--trace` sorts the filter's cycles) |
| `python3 scripts/vector_probe.py` | the cycles of a four-vector P macroblock from its header on `ed_` to its last `mc_` word, and between its blocks, in each coding with and without hybrid bits, on the RTL; fails above the figures of run r49 (`--limit ROW=CYCLES`) |
| `scripts/rtl_equiv.sh REVISION` | compares each RTL unit at a revision with the working tree, by its elaborated netlist or by induction |
| `make rudy-map` | the placer's wire-demand map of the placed database, by which floorplan trials are compared |
| `python3 tests/gen_cases.py` | regenerates the test cases in `tests/cases` from the reference model |

A stage is rebuilt when the content of its inputs changes, and each stage's settings sit in a file of their own (`flow/*.mk`). The flow runs at 7 threads up to global routing and at 8 for detailed routing (`NUM_CORES`, `ROUTE_CORES`), as runs r19 to r40 did; earlier runs used other counts, which their records give. `build/` may be a link to a cache folder.

The testbench checks both figures of the specification (plan, sections Memories and Throughput), on the RTL and on the netlists: an assertion in the row buffer holds the read to three cycles, every `rc_` word of a row held in the row buffers is compared at the port (`row buffers:` line, since the filter takes each word only three edges after its address), and the workload run prints `FIGURE cycles_per_mb` and fails above 200. The latency is not printed as a figure of its own, because the testbench cannot see inside a flat netlist. The sign-off's `faults` check applies the patches in `tests/faults` (a fourth read stage, with and without the assertion, and a starved refill) and passes only when the workload run fails on each.

The project's own checks cover what the sign-off command does not: `scripts/scan_shift.py` (every chain shifted in Verilator on the netlist), `scripts/four_state.sh` (no unknown control output after reset), `scripts/check_floorplan.py` (outline, 52% at the start, pins, macros, layers, chains), `scripts/clock_tree.py` (tree, fanout, macro lead; on the final database with the sign-off extraction) and `scripts/check_withdrawn.py`. Each was seen to fail on a bad input, except the floorplan check's test for routed wires in the notch, which has not been tried on such a database (run record r11). `scripts/rc_fit.py` was seen to stop on a cut SPEF. `runs/signoff.csv` is written by the sign-off command's `--record` (run r40, the release run of release 1.1).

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
