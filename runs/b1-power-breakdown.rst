B1: power breakdown of release 1.1
==================================

Run B1 splits the sign-off power of release 1.1 and estimates what each power lever of release 1.2
can gain. It reads the sign-off folder of run F4 (commit 7eeb6b2): the per-instance power table at
the typical corner, the pin activity of the workload simulation, the figures of the sign-off report,
the hand-off netlist and DEF, and the setup slack of every endpoint at the slow corner. The
Liberty of the typical corner gives pin directions, pin capacitances and internal energies. No
flow or sign-off was run. The command was::

   make power-breakdown POWER_RUN=/var/cache/rel11-build/signoff/galangal_rfi.spare_cells

It ended with ``power_breakdown: PASS, units and kinds reconcile with power_mw within 0.1%, kinds
match report.json within 0.5% (worst 0.000%)``. Its report is build/power/breakdown.rpt, and every
register group on no gate is in build/power/ungated_groups.tsv. On the release 1.2 run the same
target with ``POWER_RUN`` set to that run's sign-off folder gives the after column of each row.
All powers below are from F4's data at 120 MHz on the locked workload, in mW.

Power by kind
-------------

The clock network is every cell with an output that ``clk`` or ``ring_clk`` reaches through
combinational arcs or through a clock gate's CLK to GCLK arc: the tree buffers, the macro clock
buffers and the 106 clock gates. Registers are the other cells with a flop, latch or state table
(the 204 spare flops among them), macros are the nine SRAMs and everything else is combinational.
Leakage is a column of every kind, not a kind of its own. With this split all five kinds equal
sign-off's figures to the last digit shown.

.. list-table::
   :header-rows: 1

   * - row
     - kind
     - cells
     - internal
     - switching
     - leakage
     - total
     - sign-off figure
   * - K1
     - clock network
     - 1,552
     - 3.890
     - 3.796
     - 0.001
     - 7.687
     - 7.687
   * - K2
     - sequential
     - 7,561
     - 17.340
     - 2.254
     - 0.005
     - 19.599
     - 19.599
   * - K3
     - combinational
     - 227,352
     - 3.789
     - 9.522
     - 0.005
     - 13.317
     - 13.317
   * - K4
     - macro
     - 9
     - 3.933
     - 0.015
     - 0.003
     - 3.951
     - 3.951
   * - K5
     - pad
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 
     - total
     - 236,474
     - 28.952
     - 15.587
     - 0.015
     - 44.554
     - 44.554

Internal power is 88% of the registers' power and 51% of the clock network's, while combinational
power is 72% switching. The combinational count includes 183,815 fillers, antenna and decap cells,
which draw nothing.

Power by unit
-------------

Named instances belong to the unit before the first dot, and the two reset synchronizers form the
row resets. Clock cells without a unit name take the units of the registers, gates and macros
below them, split by sink count where a cell drives more than one unit. Other cells take the unit
that most of the registers, gates, macros or ports they reach forward hold, up to the first
sequential element. Output ports count as top. The table also sums to 44.554 mW.

.. list-table::
   :header-rows: 1

   * - row
     - unit
     - total
     - clock
     - sequential
     - combinational
     - macro
     - internal share
   * - U1
     - u_engine
     - 10.916
     - 2.148
     - 5.483
     - 3.284
     - 0
     - 67%
   * - U2
     - u_cov
     - 11.746
     - 1.679
     - 4.547
     - 3.036
     - 2.484
     - 70%
   * - U3
     - u_thru
     - 7.088
     - 1.226
     - 4.118
     - 1.744
     - 0
     - 58%
   * - U4
     - u_beam
     - 8.597
     - 1.254
     - 3.146
     - 4.197
     - 0
     - 56%
   * - U5
     - u_snap
     - 1.641
     - 0.446
     - 1.056
     - 0.139
     - 0
     - 73%
   * - U6
     - u_app
     - 1.423
     - 0.232
     - 0.334
     - 0.102
     - 0.755
     - 85%
   * - U7
     - u_nom
     - 0.960
     - 0.106
     - 0.149
     - 0.056
     - 0.648
     - 87%
   * - U8
     - u_ref
     - 0.705
     - 0.268
     - 0.285
     - 0.088
     - 0.064
     - 70%
   * - U9
     - u_cdc
     - 0.626
     - 0.218
     - 0.344
     - 0.063
     - 0
     - 76%
   * - U10
     - u_regs
     - 0.149
     - 0.057
     - 0.070
     - 0.021
     - 0
     - 70%
   * - U11
     - u_ring
     - 0.095
     - 0.040
     - 0.054
     - 0.001
     - 0
     - 83%
   * - U12
     - resets
     - 0.025
     - 0.013
     - 0.013
     - 0
     - 0
     - 74%
   * - U13
     - spare
     - 0.000
     - 0
     - 0
     - 0
     - 0
     - 
   * - U14
     - top
     - 0.584
     - 0
     - 0
     - 0.584
     - 0
     - 15%

.. list-table::
   :header-rows: 1

   * - rule
     - instances
     - power
   * - name
     - 12,470
     - 23.812
   * - logic forward, one unit
     - 37,532
     - 12.708
   * - clock sinks, one unit
     - 1,326
     - 4.991
   * - clock sinks, split by sink count
     - 120
     - 2.434
   * - logic forward, majority
     - 1,208
     - 0.609
   * - no load, and fillers (top)
     - 183,818
     - 0.000

Clock gates and ungated registers
---------------------------------

Table 4 of the report lists the 106 gates with the registers and clock buffers behind each, the
enable duty (GCLK rising edges over ``clk``'s) and the mean and largest Q toggle rate per cycle of
their registers. The busiest gates are u_cov.u_acc_gate and u_cov.u_product_gate (duty 0.994,
1.364 and 1.419 mW of registers) and the engine lanes (0.810 and 0.404). A register whose D and Q
stand still on an ungated clock draws 3.926 uW (median of 167 such registers), so this is the price
of a register clocked every cycle.

1,279 registers are on no gate, and 204 spare flops are on no clock. The through-bus (435 registers,
4.118 mW) and the beamformer (428 registers, 3.146 mW) hold most of them. Of 132 register groups on
no gate, 81 change Q in under 10% of cycles. The largest are u_cov.mem_addr (36 registers, 0.159
mW), u_snap.rounds_in_block (16, 0.083 mW), u_ring.ring_out_data (48, 0.052 mW) and the 8-bit
channel pipeline of u_beam, u_snap, u_cov and u_ref (about 0.033 mW each).

The 20 nets with the most switching power are all clock nets, from 0.021 to 0.033 mW each, with 120
to 188 fF of which pins are 4 to 59 fF. The busiest data nets come after them.

Estimated gains
---------------

Each row gives a low figure, an estimate and a high figure. The estimates are for the locked
workload, which is the worst case, and count no glitch power.

.. list-table::
   :header-rows: 1

   * - row
     - lever
     - low
     - estimate
     - high
   * - A
     - gate enables that are on more often than the data changes
     - 0.174
     - 1.902
     - 3.629
   * - B
     - new gates for quiet register groups on no gate
     - 0.588
     - 0.671
     - 0.840
   * - C1
     - clock leaves on buf_8 or buf_16 at fanout up to 8 made smaller
     - 0.626
     - 0.683
     - 0.853
   * - C2
     - one clock tree level fewer
     - 0
     - 0.062
     - 0.123
   * - D1
     - repair buffers off the critical paths removed
     - 0.126
     - 0.384
     - 0.413
   * - D2
     - upsized logic off the critical paths set to size 1
     - 0.006
     - 0.018
     - 0.021
   * - E
     - shorter wires on the 200 busiest data nets
     - 0.057
     - 0.114
     - 0.229
   * - X
     - cost of the technology via resistance
     - -0.241
     - -0.086
     - -0.013
   * - Z1
     - through-bus pipeline (u_thru, 7.088 mW)
     - 0
     - 0
     - 0
   * - Z2
     - beamformer data pipeline (busy u_beam registers, 2.867 mW)
     - 0
     - 0
     - 0
   * - Z3
     - macro accesses (3.951 mW)
     - 0
     - 0
     - 0
   * - S
     - sum
     - 1.336
     - 3.748
     - 6.094

Row A takes for each gate the power behind it (its buffers, its registers at 3.926 uW times the
duty, and the GCLK switching) times one minus the needed duty over the present duty. The needed
duty is not known without a cycle trace, so the low figure takes the union of independent Q changes,
duty x (1 - prod(1 - q/duty)), the high figure the busiest register's Q rate and the estimate their
mean. Most of the estimate comes from u_cov.u_acc_gate (0.341), u_cov.u_product_gate (0.218), the
engine lanes' product and sum gates (0.123, 0.101, 0.085) and u_engine.u_divider.u_busy_gate
(0.086), and for these the low figure is 0. Only u_snap.u_valid_gate (0.086), u_snap.u_block_gate
(0.054), u_app.u_valid_gate (0.043) and u_engine.u_magnitude_gate (0.053) are sure, because their
registers hardly change while the gate opens in 4% to 40% of cycles. Row A is the least certain row
and must be measured on the RTL change before it is counted.

Row B gates each quiet group of at least four registers (rows B1 to B15 of table 7b), with the same
duty rule, against 3.926 uW per register scaled to its own clock plus its share of the leaf
buffer, less 5.210 uW for the new gate. Synchronizers, gray pointers and reset stages are never
gated. u_ring.ring_out_data (B3) runs on ``ring_clk``, so it gains 0.053 mW, not its ``clk``
figure.

Row C1 replaces 466 leaves (453 buf_8, 13 buf_16, mean fanout 6.9, mean load 42 fF). The gain of
one leaf is its internal power times one minus the ratio of the Liberty energies of the new and
old cell at its own load and 0.06 ns slew, plus the input capacitance saved times V squared times
half its input toggle rate. Low uses buf_4 throughout, the estimate buf_2 up to fanout 4 and buf_4
above, high buf_2. The tree has ten levels from the port (3.254 mW at level 9, the leaves). Row C2
takes half of the smallest inner level (level 2, 0.123 mW), because its load moves to the level
above.

Row D1 keeps a repair buffer (3,944 cells, 3.399 mW) only where its fan-out cone reaches an endpoint
under the slack limit at the slow corner in sign-off. 3,157 of them see at least 1.0 ns. Removing
one saves its internal power and the switching of its input pin, and its output load stays on the
net. Low counts half the 1,834 buffers at 2.0 ns, the estimate all at 1.0 ns, high all 3,447 at 0.5
ns. Row D2 does the same for 2,398 cells of size 2 and above that are not port, hold or repair
buffers, sized down to size 1.

Row E shortens the wire of the 200 busiest data nets by 5, 10 or 20%. Their wire switching is 1.143
mW of 1.204 mW (total capacitance from 2P / (V squared times toggle rate), pins from Liberty).

Row X is the cost of the technology's via resistance in the base flow, about 0.17 ns of setup slack
in the flow's view. The endpoints that would fall under the flow's +0.16 ns recovery point are
those now under 0.33 ns (3), 0.43 ns (10) or 0.58 ns (14) in sign-off, and each costs 5, 10 or 20
repair cells at the mean repair buffer's 0.862 uW.

Rows Z1 to Z3 have no lever. The through-bus carries random data through three stages every cycle,
the beamformer takes a snapshot every cycle at full rate, and the macro reads and writes are fixed
by the function.

Target
------

.. list-table::
   :header-rows: 1

   * - row
     - figure
     - mW
   * - T1
     - release 1.1 (F4)
     - 44.554
   * - T2
     - sum of estimated gains (row S)
     - 3.748
   * - T3
     - release 1.1 less the sum
     - 40.807
   * - T4
     - target for release 1.2
     - 40.81

The sum stays under 4.55 mW, so the target is 44.55 - 3.75 = 40.81 mW, inside the 42.3 mW limit.
The low sum (1.336 mW) would give 43.22 mW, which is looser than the limit, so rows A and B must be
confirmed on the changed RTL before the layout is rebuilt.

Checks and open points
----------------------

``make power-breakdown-fault`` cuts the instance table after 200,000 lines and passes only because
the script fails on it: ``power_breakdown: FAIL the instance table sums to 5.0321 mW and does not
reconcile with power_mw 44.5541 mW within 0.1%``. A missing folder, a missing instance table and a
line with one field were each seen to fail when the script was run by hand, and these three have no
make target.

The estimates use the workload's mean toggle rates, not a cycle trace, so the needed duties of rows
A and B are bounded, not measured. Slack comes from sign-off at the slow corner, and the flow's own
view was not read. Row E gives no method for shortening the wires, and row C2 names no level.
Macro outputs have several pins, so their nets are left out of the switching table.
