Lane power grid and bench
=========================

The lane (``are_lane``) missed its static IR drop share, and its own bench was the top's workload run alone. The grid
was made denser and the lane rebuilt from synthesis with ``make -f flow/flow.mk lane-final lane-views`` on 4 threads
(run ``are_lane_ir``, flow commit c222efe); the bench now has the top's twelve runs and one more check.

Cause of the drop
-----------------

Sign-off feeds each rail over the M6 straps, which are the lane's supply pins, so the drop lies between M6 and the
cells. Its map from the routed lane (VDD 7.15 mV, 1.021%; VSS 5.38 mV, 0.768%; limit 0.4% of 0.7 V) showed:

- VDD worst in the top row of each channel, at the two ``BUFx12`` that clock each sum macro, which stand at the rail
  ends beside the macro halos. Beside macro 3 the M5 strap nearest the halo lay inside it and stopped short of the
  top rows, so the rail there was fed from a strap 4.4 um away.
- VSS worst at the macros (3.7 to 5.4 mV): at a 5.4 um pitch each 8.36 um macro is crossed by one strap of each
  net, which carries the macro's 1.8 mW from its M4 supply stripes.
- Elsewhere in the core 1 to 2 mV, set by the rails: a rail of 18 nm reaches M5 through one cut on each of V2, V3 and
  V4 (46 ohm together), and is about 28 ohm per um with M1 and M2 side by side.

So the M5 pitch decides the drop, and M6 little. Trials rebuilt the grid on the routed lane's database (signal wires
cleared, new grid by ``pdngen``) and ran sign-off's own IR script on it with the same instance powers (61.6 mW):

.. list-table::
   :header-rows: 1

   * - M5 straps
     - M6 straps
     - VDD drop
     - VSS drop
   * - 0.12 um every 5.4 um
     - 0.288 um every 5.4 um
     - 1.02%
     - 0.77%
   * - every 5.4 um
     - every 2.7 um
     - 0.95%
     - 0.47%
   * - every 2.7 um
     - every 5.4 um
     - 0.46%
     - 0.36%
   * - every 2.7 um
     - every 2.7 um
     - 0.43%
     - 0.24%
   * - 0.216 um every 2.7 um
     - every 2.7 um
     - 0.41%
     - 0.21%
   * - every 2.16 um
     - every 2.7 um
     - 0.34%
     - 0.20%
   * - every 1.8 um
     - every 2.7 um
     - 0.34%
     - 0.18%
   * - every 1.62 um
     - every 5.4 um
     - 0.25%
     - 0.24%
   * - **every 1.62 um**
     - **every 2.7 um**
     - **0.22%**
     - **0.16%**

A wider M5 strap gains little, since the cuts to the rails do not grow with it. The pitch of 1.8 um gains nothing
over 2.16, because a channel edge then falls 1.7 um from the nearest strap; at 1.62 um no rail end in a channel is
more than 1.62 um from one.

Fix
---

``flow/lane/pdn.tcl``: M5 straps of 0.12 um every 1.62 um, M6 straps of 0.288 um every 2.7 um (both were 5.4 um).
The same IR script on the new clock-tree database, whose cells stand where they stood before, gave 0.22% and 0.16%
again. Global routing of the placed lane had no overflow (usage 22.9%; M5 7.3%, M6 8.6%), the straps taking 10% of
the routing resource.

Synthesis no longer takes the design description as an input, only the RTL files it names, so a change of the
bench's runs no longer rebuilds the layout.

Bench
-----

The lane's design description runs the top's twelve runs. The peers run then ends with a chunk of its own: in beat 0
two peers sum lane 0's element 4 to 1.0625 and element 6 to 1.03125, and every other element is zero, so the two
largest sums agree above fraction bit 19. The bench checks that the offered amax is 1.0625. With the mutant that reads
bit 19 of the maximum tree's third quarter as 0, the run fails (amax 0x3F840000, expected 0x3F880000).

.. list-table::
   :header-rows: 1

   * - Figure
     - Workload run alone
     - Twelve runs
     - Twelve runs and the chunk check
   * - lines
     - 72.7%
     - 98.7%
     - 98.7%
   * - branches
     - 58.9%
     - 98.8%
     - 98.8%
   * - mutants, all (at least 26 of 30)
     - 16
     - 25
     - 26
   * - mutants, control (at least 14 of 20)
     - 9
     - 19
     - 19

The four survivors of the first draw and the one of the control draw change nothing that an input in range reaches;
each is explained in the pending list. The top's bench passed its twelve runs with the changed bench.

Routing run
-----------

The run went from synthesis through routing and stopped in the ECO stage (``make`` exit 2, 107 min). The routed
database ``5_route.odb`` is complete; ``final.odb``, the GDS and the views in the build folder are still the previous
run's, on the old grid, and no full sign-off run was made on the new layout.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - global route
     - no overflow; usage 23.5% (M2 43.3%, M3 32.4%, M4 18.4%, M5 7.7%, M6 8.8%); setup +65.9 ps at SS, hold
       +15.0 ps at FF after repair
   * - detailed route
     - markers 8,975, 1,573, 1,251, 23, 3, 3, 0 after iterations 0 to 6; 67 min (44 min on the old grid);
       0 antenna violations
   * - extracted, before the ECO
     - setup +97.0 ps at SS, hold +12.2 ps at FF (under the 15 ps margin), one slew miss: ``u_lane_max.half[30]``
       D pin, 334.7 ps against 320 ps
   * - ECO
     - 1 slew buffer and 21 hold buffers, 54 nets to route again; the detailed router then worked on 101,849
       vertical wires, reached 626,998 markers at 90% of its first pass and stopped with ``checkConnectivity break,
       net acc_data[6]`` and a segmentation fault

The old grid's run found nothing to repair at this step, so the ECO stage's repair branch had not run before. It
must route only the changed nets before the lane can be finished.

Sign-off's power and ir checks on the routed database (``signoff run`` of a copy of the lane's configuration that
names ``5_route.odb``, ``--only power,ir``) passed:

.. list-table::
   :header-rows: 1

   * - Net
     - Before (are_lane_route)
     - Routed on the new grid
   * - VDD
     - 1.021% (7.15 mV), beside macro 3's clock buffers
     - 0.222% (1.55 mV), at macro 7's clock buffers (122.5, 69.4)
   * - VSS
     - 0.768% (5.38 mV), at macro 1
     - 0.164% (1.15 mV), at macro 6
   * - power
     - 61.6 mW
     - 61.7 mW

Not checked
-----------

No full sign-off ran on the new layout: fill, the final database, the GDS, DRC, LVS, signed-off slack and the views
wait for the ECO stage. The drop omits the one slew buffer and the hold buffers that the ECO adds.
