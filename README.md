# OLMV

OLMV is the VC-1 overlap-smoothing and motion-vector neighbour unit of a dual-stream 1080i set-top decoder. It smooths the 8x8 block edges of intra blocks on the unclamped 16-bit inverse-transform output, predicts and reconstructs motion vectors from their neighbours (median of three, hybrid prediction, field scaling, field and frame averaging, pullback, range wrap), scales colocated vectors for direct B macroblocks and writes the anchor vectors out, and gives motion compensation the reference field and intensity compensation of every block. It is one flat hardened block on IHP SG13G2 at 117.5 MHz, with ten single-port SRAM macros and an L-shaped outline whose notch holds the reconstruction and deblocking block.

![olmv](runs/r48_routed.png)

The picture is the final database of run r48, the release run of release 1.2 (macros green, signal wires over the cells, pins at the edges, the notch at the top right).

Release 1.2 (commit 07db430, run r48) is released but not signed off: its sign-off run gives SIGNOFF PASS, and the requirement that the left-neighbour vector recurrence close its loop in two cycles stands missed in `signoff/pending` (Targets and results). Run r48 is a clean clone of main at 278e822 with an empty build folder, where `make signoff` at the pinned thread counts built every stage from the committed files, and the project's seven checks passed. `signoff run signoff/olmv.toml --release` on commit 07db430, which adds to 278e822 the run's record, its picture and documents, also gave SIGNOFF PASS. The figures below are those of r48 (`runs/signoff.csv`, run record r48). Releases 1.1 (commit 80db47f) and 1.0 (commit c95ae4e) stay buildable from their commits, and their figures are kept below.

## Release 1.2 against release 1.1

- The edge filter steps each horizontal edge over the window's own columns, lets lines without a vertical edge skip the lanes and has a sixth row in its pool (plan, section Narrow pictures). A picture one macroblock wide takes 192 cycles a further macroblock and a 2 x 2 picture 177, against 263 and 202 in release 1.1, and the workload run gives 161 cycles a macroblock against 169 (run r43, `scripts/interval_probe.py`).
- In a picture one macroblock wide, block 1 of a four-vector P macroblock takes candidate C from U.Y2, as the candidate table gives for the last column (plan, section Candidates). Releases 1.0 and 1.1 take U.Y3 there, in every coding, so the block's vector and the vectors predicted from it are wrong, and with large vectors `ed_hybrid_needed` is wrong too. Both releases have the same select. The `fourmv` case holds three 1 x 2 pictures that show it: on the RTL before the mend the run fails with three `mc_` mismatches, the first at word 417 (picture 8, word 5).
- `hresetn` is constrained as a signal of the AHB-Lite interface, with the 6.7 ns budget of the `ahb_` ports, so recovery and removal are timed on the `hclk` registers that it resets directly. Release 1.1 bounded every path from it to 8.51 ns and left its removal unchecked. Only its path to the core's synchronizer keeps that bound. The sign-off configuration and the hand-off constraints carry the same budget (integration notes, section Clocks and resets).
- The outline is 2665 x 1777 um with the notch from (1599, 977) um, which gives the specification's 52.0% over the core of the L, against 2697 x 1798 um and 50.1%. The staging banks face each other on the west edge with `it_` at their pocket's mouth, the four row banks stand under the notch with 83.54 um pockets, and the vector stores stand in three rows (plan, section Floorplan, runs r44 to r46).
- The `clk` tree is fed from a `sg13g2_buf_16` at its pin and clusters its leaves under `sg13g2_buf_8` (run r47).
- The eco stage unroutes the nets of a change in the order of their names, so it repeated bit for bit at 8 threads (run r42). At 14 threads it did not: run r51 built the same routed database as r48 and a different eco database (Status).
- The feed points of the drop analysis are written again from the floorplan by `make signoff`. Release 1.1's file held 27 points that release 1.2's outline cannot feed, beyond the die or inside the notch.
- The specification's documents settle thirteen cases that they had left open (interface and plan).

| item | release 1.1 (run r40) | release 1.2 (run r48) | from |
|---|---|---|---|
| placed cells | 61,844 | 61,681 | sign-off `size` |
| flip-flops | 6,791 | 7,053 | sign-off |
| cell area | 1,042,021 um2 | 1,032,833 um2 | sign-off |
| die area (bounding box) | 2697 x 1798 um, 4,849,206 um2 | 2665 x 1777 um, 4,735,705 um2 | sign-off, `scripts/check_floorplan.py` |
| utilization over the core of the L | 50.1% at the floorplan, 56.6% final | 52.0% at the floorplan, 57.8% final | `scripts/check_floorplan.py` |
| `clk` insertion delay, slow corner | 3.759 to 4.344 ns | 2.577 to 3.215 ns, mean 2.918 | `scripts/clock_tree.py` |
| `clk` insertion delay, fast corner | 1.594 to 1.929 ns | 1.155 to 1.439 ns, mean 1.294 | `scripts/clock_tree.py` |
| register skew | 0.585 ns slow, 0.335 ns fast | 0.637 ns slow, 0.284 ns fast | `scripts/clock_tree.py` |
| worst setup slack | +0.122 ns | +0.145 ns | sign-off `slack` |
| worst hold slack | +0.025 ns | +0.023 ns | sign-off `slack` |
| power on the workload | 39.1 mW (clock network 17.0 mW) | 37.1 mW (clock network 14.2 mW) | sign-off `power` |
| `cycles_per_mb` | 169 | 161 | sign-off `bench` |
| flow run time from an empty build folder | 15,979 s (detailed routing at 8 threads) | 6,835 s (at 14 threads) | `make elapsed` |

## Targets and results

| target | specification | measured in run r48 (release 1.2) | from |
|---|---|---|---|
| core clock, setup at the slow corner with OCV | 117.5 MHz (8.51 ns) | met, WNS +0.145 ns in both modes at the slow corner, on the 8.51 ns bound from `hresetn` to the core's synchronizer; the worst register path on `clk` has +0.25 ns | sign-off `slack` |
| setup at the typical and fast corners, `hclk`, scan shift | met | met in `func` and `shift` at every corner (+0.755 and +1.114 ns), `hclk` met | sign-off `slack` |
| hold | met at the fast corner (and the slow) | met in both modes at every corner, worst +0.023 ns at the fast corner, +0.105 ns at the slow; removal from `hresetn` met | sign-off `slack` |
| port budgets | the locked limits, `hresetn` with the AHB-Lite budget | met; port skew 0.239 ns against 0.5 ns | sign-off `slack`, `clocks` |
| throughput | at most 200 cycles a macroblock | 161 (`bench_cycles_per_mb`); 192 for a picture one macroblock wide and 177 for a 2 x 2 picture (run r43) | sign-off `bench`, `scripts/interval_probe.py` |
| left-neighbour vector recurrence | closes its loop in two cycles | missed in progressive and field P pictures, listed in `signoff/pending`: a block of a four-vector macroblock takes 7 cycles in a progressive picture and 10 in a field picture (8 and 11 with a hybrid bit), because the hybrid-bit request of every vector and the return of the next differential through `ed_`, and in field pictures the three scaling stages, lie inside the loop; 2 cycles in interlaced frame pictures. A four-vector P macroblock takes 31 cycles from its header to its last `mc_` word in a progressive picture, 43 in a field picture and 15 in an interlaced frame picture, 38 and 50 with four hybrid round trips (run r49, plan, section Vector pipeline) | `scripts/vector_probe.py` |
| outline | 3:2 less the northeast 40% x 45%, fixed at RTL freeze | 2665 x 1777 um, notch from (1599, 977) um | `scripts/check_floorplan.py` |
| starting utilization over the L core | 52% | 52.0% at the floorplan | `scripts/check_floorplan.py` |
| cells | about 30,000 placed (an estimate) | 61,681 placed in the final database without fill (7,053 flip-flops), 47,545 logic cells. `LINES` = 2 is the setting nearest the estimate (plan, section Size) | sign-off `size` |
| area | (no figure) | 1,032,833 um2 of cells and 1,115,801 um2 of macros in a core of 4,572,070 um2 (the sign-off's figure, over the core's bounding rectangle) | sign-off |
| SRAM macros | ten, no 1024x64 | ten; no 1024x64 in the LEFs, the netlists, the final database or the GDS | `scripts/check_withdrawn.py` |
| global routing | no overflow | no overflow on any layer | flow log |
| detailed routing | no violation | no router violation, no open, no short | sign-off `routing` |
| DRC | clean, no waiver | the kit's main rules (front end, back end, wells) with no marker; the extra rule sets are left out above 10,000 cells, as at a release, and density is not part of the sign-off; the kit's density rules, run once on release 1.1's GDS, fail on the minimum densities, since the block has no fill (run r41), and were not run on release 1.2's | sign-off `drc` |
| LVS | clean | clean (the kit's macros as black boxes) | sign-off `lvs` |
| antenna | clean | no net over the ratio | sign-off `antenna` |
| slew, capacitance, fanout | within the limits at every corner | no pin over a limit | sign-off `electrical` |
| clock slew | at most 150 ps at the typical corner | at most 108.7 ps | sign-off `clocks` |
| register skew | no worse than the 0.64 ns of r08 | 0.637 ns at the slow corner, 0.284 ns at the fast, on the final database with the sign-off extraction | `scripts/clock_tree.py` |
| macro clock lead | about 0.9 ns at the slow corner | 0.853 ns (AVB) to 1.185 ns (FL) at the slow corner, 0.326 to 0.486 ns at the fast; every macro pin keeps at least 0.546 ns of hold and 3.904 ns of setup at the slow corner and 0.132 ns of hold at the fast, and every read path 1.981 ns of setup | `scripts/clock_tree.py`, `scripts/macro_slack.tcl` |
| static IR drop | within 3% per rail, block and chip grid together | 0.086% on the worse rail for the block, fed at the assumed TopMetal2 crossings of release 1.2's outline | sign-off `ir` |
| power | (no figure) | 37.1 mW on the sustained workload at 117.5 MHz, typical corner | sign-off `power` |
| layers | Metal1 to TopMetal1 | Metal1 to TopMetal1 | sign-off `routing` |
| full scan | eight chains, no clock mixed | 7 chains on `clk`, 1 on `hclk`; all 8 shift in simulation on the final netlist | `scripts/scan_shift.py` |
| clock gating | throughout | 181 gates on `clk`, 8 on `hclk` at the final database; trees within a fanout of 8 | `scripts/clock_tree.py` |

## Status

Closed: the specification and its interface document, the design review, the reference model, the frozen RTL at `LINES` = 2, the self-checking testbench (twelve runs, all passing at RTL and on both netlists, with the row-buffer and throughput checks each shown failing on a bad input, and the direct run with late colocated words, passing at RTL and shown failing on a direct read that does not wait), the constraints for `func` and `shift`, the fixed outline at 52%, scan stitching, the clock trees, the floorplan, the repair on the routed database, and the hand-off views of the release run. Every check of the sign-off run of r48 passed, except those with nothing to judge, and the project's seven checks passed (`scripts/signoff.sh`).

Open:

- The two-cycle vector loop (Targets and results), met only in interlaced frame pictures. Meeting it in progressive and field P pictures would need the hybrid request outside the loop, which the interface's rule that no `ed_` word follows a differential before its request does not allow, and the field scaling inside one cycle, which needed 12.2 ns in synthesis. B pictures, one-vector and two-field-vector macroblocks and the netlists were not measured by the probe.
- The flow's own stage constraints lose the end of the `hresetn` bound at the floorplan stage, whose scan swap gives the synchronizer's first stage new pins. From there the flow held every path from `hresetn` to 8.51 ns and left its hold unchecked in its own repairs. The eco stage's fast-corner session and the sign-off read the committed constraints and time these paths as stated (run record r48). Naming the synchronizer's cell instead of its pin would mend it, and changes a stage input, so it waits for the next layout.
- The register skew is 0.637 ns at the slow corner against 0.64 ns, with 3 ps to spare. The skew plan leaves 27 registers below its window, the address registers of one luma row bank among them (run record r48).
- The cell count is about twice the estimate of 30,000 (plan, section Size). It is not a limit.
- Mutant survivors `u_mv_pred.product_valid` and `u_param_cdc.start_armed`, not visible at a port within the specified reset lengths (design review, section Surviving mutants).
- The row-buffer latency is checked by an assertion in the row buffer and at the ports, but it is not printed as a `FIGURE` line of its own, because the sign-off's bench rules keep the testbench from reaching inside the design, and a flat netlist has no row-buffer address at a port.
- The kit's extra DRC rule sets were not run. The kit's density rules, run once on the GDS of release 1.1 outside the sign-off (run r41), fail on every minimum density because the block has no fill; they were not run on release 1.2's GDS. Fill is left to the chip (integration notes).
- `flow/rc.tcl` keeps the capitalised header that `scripts/rc_fit.py` writes.
- The eco stage does not repeat bit for bit at 14 threads: run r51 built r48's routed database from the same inputs, and its eco stage gave a different database (hold slack +0.022819 against +0.022914 ns, 9 um less wire, 22 more vias). It repeated at 8 threads (run r42). The cause was not traced.
- The direct run with late colocated words has run on the RTL only, not on the netlists, and it holds back only the first word of a row, so a direct read that goes ahead one column short is caught only where a held row begins with a direct macroblock (run record r50).

## Release 1.2

Release 1.2 is commit 07db430, made by run r48 as above. `make signoff` from the empty build folder gave SIGNOFF PASS (29 checks passed; `lock` compared nothing, since the clone stood outside the project folder that holds the locked limits, `frozen`, `rebuilt` and `levels` had nothing to judge, and `record` wrote `runs/signoff.csv`) and the project's seven checks passed, and `signoff run signoff/olmv.toml --release` on a clean clone of 07db430 with r48's build folder then gave SIGNOFF PASS (31 checks passed, among them `lock` against the locked limits and `record` against `runs/signoff.csv`; `frozen`, `rebuilt` and `levels` had nothing to judge). The hand-off views in `build/flow/handoff` come from r48's final database (`make handoff`): GDS, the abstract LEF on the L, the netlist with and without physical cells, SPEF and Liberty at the slow, typical and fast corners, each corner in a session of its own, and the `func` and `shift` constraints as plain commands, which give `hresetn` its AHB-Lite budget from the mean `hclk` arrival; `scripts/check_withdrawn.py` finds no 1024x64 macro in any of them.

The fault of candidate C in pictures one macroblock wide is in releases 1.0 and 1.1 (section Release 1.2 against release 1.1); release 1.2 mends it.

Main differs from commit 07db430 in its tests alone: the direct run with late colocated words (`scripts/late_colocated.sh`, run by `make ci` and `make signoff`), the same run as an extra bench of the sign-off, and a fourth fault patch (run r50). The RTL, the constraints, the flow and the locked testbench are release 1.2's. `make signoff` on main from an empty build folder gave SIGNOFF PASS with 30 checks passed, `lock` and `faults` among them, and the project's eight checks passed (run r51); its figures round to those of r48.

## Release 1.1

Release 1.1 is commit 80db47f, made by run r40, a clean clone of main at 1d2edb8 with an empty build folder, where `make signoff` at 7 threads (8 for detailed routing) built every stage from the committed files (run record r40). `make signoff` from the empty build folder gave SIGNOFF PASS (29 checks passed; `lock` compared nothing, since the clone stood outside the project folder that holds the locked limits, `frozen`, `rebuilt` and `levels` had nothing to judge, and `record` wrote `runs/signoff.csv`) and the project's seven checks passed, and `signoff run signoff/olmv.toml --release` on a clean clone of 80db47f with r40's build folder then gave SIGNOFF PASS (31 checks passed, among them `lock` against the locked limits and `record` against `runs/signoff.csv`; `frozen`, `rebuilt` and `levels` had nothing to judge). Its hand-off views came from r40's final database (`make handoff`): GDS, the abstract LEF on the L, the netlist with and without physical cells, SPEF and Liberty at the slow, typical and fast corners, each corner in a session of its own, and the `func` and `shift` constraints as plain commands; `scripts/check_withdrawn.py` finds no 1024x64 macro in any of them. The pending row that stands is the starting utilization (50.1% against 52%).

Release 1.1 was first made at commit 9328f07 by run r39, whose build folder took the stages up to detailed routing from run r37 by their content checksums instead of building them; its sign-off and release runs also gave SIGNOFF PASS (run record r39). It was made again from r40, since a release is built from an empty build folder.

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

The workload interval is 169 cycles a macroblock against release 1.0's 129, within the bound of 200. In release 1.1 a picture one macroblock wide takes 263 cycles for each macroblock after the first, against 189 in release 1.0 and the sustained figure of 200 (run r33, design review row W7). Release 1.2 takes 192 (run r43).

## Release 1.0

Release 1.0 is commit c95ae4e. On the release run r29, `make signoff` gave SIGNOFF PASS (30 checks passed, `frozen`, `rebuilt` and `levels` with nothing to judge, `record` written) and the project's seven checks passed, and `signoff run signoff/olmv.toml --release` then gave SIGNOFF PASS with 31 checks passed. Its build folder held the stages up to detailed routing from run r24, whose inputs the content checksums showed unchanged. Its figures against release 1.1 are in the table above; the others were: port skew 0.242 ns on `clk`, clock slew at most 132.6 ps, macro lead 0.845 to 1.110 ns at the slow corner, IR drop 0.094%, 209 tracks of global-route overflow under the TopMetal1 straps (cleared by the detailed router), on a 2988 x 1992 um outline with the notch from (1793, 1096) um. Its pending rows were global-route overflow and register skew (0.641 ns against 0.64 ns). Its routed picture is `runs/olmv_routed.png`.

## Macro map

The map of release 1.2's floorplan. Releases 1.1 and 1.0 used the earlier arrangement on their outlines of 2697 x 1798 um and 2988 x 1992 um, and a staging macro of release 1.0 held one macroblock.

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
| `make ci` | model self-check, `signoff run signoff/olmv.toml --only lock,design,bench,mutants,coverage`, `scripts/late_colocated.sh`, the flow through global placement, the floorplan and scan check on the floorplan and the placement, `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`, `route`, `final` | the flow up to each stage, in `build/flow` (`place` includes the setup repair after placement) |
| `make eco` | the repair on the routed database (`flow/eco.tcl`): clock slew buffers and the skew chains that `flow/skew_plan.tcl` measures in a session of its own, sizing for slew and capacitance, setup and hold, each step routed and extracted at both corners, then the fill cells; `make final` and `make signoff` run it |
| `make handoff` | the hand-off views in `build/flow/handoff`: GDS, abstract LEF on the L, netlists, SPEF and Liberty at three corners, SDC |
| `make signoff` | the whole level to GDS, then `signoff run signoff/olmv.toml --record` and the project's own checks (`scripts/signoff.sh`) |
| `make check` | the floorplan and scan check on the placed database |
| `make scan-shift` | the shift simulation of every scan chain on the stitched placement |
| `make clock-report` | insertion delay, skew and macro lead of the clock trees at both corners |
| `make power-sources` | writes the feed points of the drop analysis, `signoff/power_sources.toml`, from the floorplan; `make signoff` runs it |
| `make picture`, `make picture-final` | pictures of the placed and the final database |
| `scripts/four_state.sh` | the four-state Icarus simulation of the RTL |
| `scripts/late_colocated.sh` | the testbench's `direct` run with the first colocated word of each even row held back, on the RTL (`--rtl DIR` for another copy) |
| `python3 scripts/check_withdrawn.py` | fails on any 1024x64 SRAM in the netlists, LEFs, final database or GDS |
| `openroad -python -exit scripts/rc_fit.py DB SPEF RUN flow/rc.tcl` | fits the flow's wire parasitics to the extraction of a routed database and writes `flow/rc.tcl` |
| `CORNER=slow DB=... SPEFDIR=... openroad -exit scripts/macro_slack.tcl` | worst setup and hold slack at the pins of every macro, on a routed database with the sign-off extraction |
| `python3 scripts/interval_probe.py` | the cycles a further macroblock of each picture shape of the `small` case and the workload's `cycles_per_mb` on the RTL; fails above 200 or 169 (`--trace` sorts the filter's cycles) |
| `python3 scripts/vector_probe.py` | the cycles of a four-vector P macroblock from its header on `ed_` to its last `mc_` word, and between its blocks, in each coding with and without hybrid bits, on the RTL; fails above the figures of run r49 (`--limit ROW=CYCLES`) |
| `scripts/rtl_equiv.sh REVISION` | compares each RTL unit at a revision with the working tree, by its elaborated netlist or by induction |
| `make rudy-map` | the placer's wire-demand map of the placed database, by which floorplan trials are compared |
| `python3 tests/gen_cases.py` | regenerates the test cases in `tests/cases` from the reference model |

A stage is rebuilt when the content of its inputs changes, and each stage's settings sit in a file of their own (`flow/*.mk`). The flow runs at 7 threads up to global routing and at 14 for detailed routing and the eco stage (`NUM_CORES`, `ROUTE_CORES`), as run r48 did. Runs r19 to r47 used 8 for detailed routing, and earlier runs other counts, which their records give. `build/` may be a link to a cache folder.

The testbench checks both figures of the specification (plan, sections Memories and Throughput), on the RTL and on the netlists: an assertion in the row buffer holds the read to three cycles, every `rc_` word of a row held in the row buffers is compared at the port (`row buffers:` line, since the filter takes each word only three edges after its address), and the workload run prints `FIGURE cycles_per_mb` and fails above 200. The latency is not printed as a figure of its own, because the testbench cannot see inside a flat netlist. `scripts/late_colocated.sh` runs the testbench's `direct` run with `tb/olmv_tb_late_colocated.sv` bound in, which withholds the first colocated word of each even macroblock row until `dma_col_ready` has been high for 3000 cycles, so direct reads meet words still to arrive, which they must wait for (interface, section Memories); the sign-off configuration names the same run as an extra bench, which `coverage` and `mutants` count outside a release. The sign-off's `faults` check applies the patches in `tests/faults` and passes only when the named test fails on each: the workload run on a fourth read stage, with and without the assertion, and on a starved refill, and `scripts/late_colocated.sh` on a direct read that goes ahead once the intake has reached the macroblock's row (run r50).

The project's own checks cover what the sign-off command does not: `scripts/scan_shift.py` (every chain shifted in Verilator on the netlist), `scripts/four_state.sh` (no unknown control output after reset), `scripts/late_colocated.sh` (the direct run with late colocated words, on the RTL), `scripts/check_floorplan.py` (outline, 52% at the start, pins, macros, layers, chains), `scripts/clock_tree.py` (tree, fanout, macro lead; on the final database with the sign-off extraction) and `scripts/check_withdrawn.py`. Each was seen to fail on a bad input, except the floorplan check's test for routed wires in the notch, which has not been tried on such a database (run record r11). `scripts/rc_fit.py` was seen to stop on a cut SPEF. `runs/signoff.csv` is written by the sign-off command's `--record` (run r48, the release run of release 1.2).

## Layout

| folder | holds |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface, the design review, the integration notes |
| `rtl/` | the SystemVerilog, one module per file |
| `tb/` | the top-level testbench, the monitor of late colocated words bound into it, the four-state testbench and a behavioural model of the clock-gate cell for simulations outside sign-off |
| `model/` | the reference model |
| `tests/` | the case generator, the model's self-check, the generated cases and the fault patches |
| `constraints/` | the flow's SDC and the `func` and `shift` mode files |
| `flow/` | the OpenROAD-flow-scripts settings by stage and the floorplan, macro, pin, grid, scan, clock-tree, routing and check scripts |
| `scripts/` | the project's own checks, the CI and sign-off drivers, the feed-point generator |
| `signoff/` | the sign-off configuration, the locked limits, the feed points and the pending list |
| `runs/` | the run table, the run records and the layout picture |
