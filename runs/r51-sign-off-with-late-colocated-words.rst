r51 sign-off of main with the late-colocated check
==================================================

Run r51 is ``make signoff`` on main after the late-colocated check of run r50 was added, to see that the sign-off and the project's own checks still pass with it. It is not a release run: release 1.2 stays commit 07db430 with the record of run r48.

It ran in a clean clone of main at 73d73b7 beside the folder of locked limits, with an empty build folder, at 7 threads and 14 for detailed routing and the eco stage. The clone was brought to d621fbd by a fast-forward before the sign-off step; the commits in between change only the tests, the sign-off configuration's extra bench and fault, ``scripts/ci.sh``, ``scripts/signoff.sh`` and documents, none of which is a stage input, and the stages read the same inputs by content checksum as run r48.

Stages
------

Stage times from ``make elapsed`` (seconds; the last column starts the SHA-1 of the stage's database):

.. code-block:: text

   3_3_place_gp                     270           1019 272ce9b258f00c986ca1
   3_6_place_repair_timing           93            672 a28f15640c507d4b2ba8
   4_1_cts                          192            923 87b1629b9d267331a6cf
   5_1_grt                          357           1669 7af350a01ceda27f75e4
   5_2_route                       1755           5858 78201f45228265cf5078
   5_3_fillcell                    1392           7463 f3fff47a7bfe80453ecd
   6_report                         268           2377                  N/A
   Total                           4754           7463

The synthesized netlist (``1_2_yosys.v``, SHA-1 ``9f39b4a4aa3f...``), the floorplan, the placement, the clock tree and the routed database (``78201f452282...``) equal those of run r48. The global-route database's SHA-1 differs from the one in run record r48 (``5a446cfa34d8...``) although the routed database built from it is the same; this was not traced. The eco stage's database differs from r48's (``379bc6adc680...``), although both ran at 14 threads on the same routed database with the same inputs: the eco stage repeated bit for bit at 8 threads in run r42, and at 14 threads it does not. The cause was not traced. The figures below differ from r48's only in the hold slack (0.1 ps), the power (0.001 mW), the wire (9 um in 4.55 m) and the vias (22 more).

Results
-------

``make signoff``: SIGNOFF PASS, 30 checks passed, among them ``lock`` against the locked limits and ``faults`` 4 of 4 with ``direct_read_early``; ``frozen``, ``rebuilt``, ``levels`` and ``record`` had nothing to judge (``record`` wrote the clone's ``runs/signoff.csv``, which is not committed, since the release's record stays r48's). ``gatesim`` passed the twelve runs of the locked testbench on the synthesized and final netlists (24 of 24); the extra bench is not among them. The project's eight checks passed (``scripts/signoff.sh``), the late-colocated check with 15 rows held and released.

.. list-table::
   :header-rows: 1

   * - figure
     - run r48 (release 1.2)
     - run r51
   * - worst setup slack, slow corner
     - +0.145361 ns
     - +0.145361 ns
   * - worst hold slack, fast corner
     - +0.022914 ns
     - +0.022819 ns
   * - register skew, slow corner (``scripts/clock_tree.py``)
     - 0.637 ns
     - 0.637 ns
   * - port skew
     - 0.239 ns
     - 0.239 ns
   * - clock slew, typical corner
     - 108.7 ps
     - 108.7 ps
   * - power on the workload
     - 37.0627 mW
     - 37.0618 mW
   * - wire
     - 4,552,739 um, 461,009 vias
     - 4,552,730 um, 461,031 vias
   * - placed cells
     - 61,681
     - 61,681
