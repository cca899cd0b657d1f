F3: release 1.0
===============

Release 1.0 is commit 6508a99, which holds the frozen RTL and layout of F1 together with the
hand-off work: one SDC per mode and corner written by the timer, SPEF and Liberty models at each
sign-off corner, the model check against sign-off, the rule report in the hand-off folder, and the
size and worst-path reports. Run F3 is ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` on a
clean clone of that commit with an empty build folder, an empty ``HOME`` and only ``PATH``,
``PDK_ROOT`` and ``FLOW_HOME`` set. It took 89.1 minutes, 83.4 of them in DRC, with a CI trial
sharing the machine for its first ten minutes. The clone sat beside the locked limits, so ``lock``
was checked this time.

The verdict was SIGNOFF PASS with 29 checks passed, and every own check after it passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      12 of 12 items passed
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  clocks       16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 5004 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... setup_slack_ns=0.27268 hold_slack_ns=0.077781 ... die_aspect=1.6001
   SIGNOFF PASS galangal_rfi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   check sdc func at slow: PASS (0 faults), clocks clk ring_clk, 2 case values, 12 exceptions, 0 reader warnings and errors, 0 queries matching nothing
   check sdc shift at fast: PASS (0 faults), clocks clk ring_clk, 2 case values, 10 exceptions, 0 reader warnings and errors, 0 queries matching nothing
   slow against sign-off slow_1p08V_125C: inputs model +2.957 ns (scan_in[0]), sign-off +2.917 ns (scan_in[0]), difference +0.040 ns; outputs model +1.091 ns (beam_data[28]), sign-off +1.079 ns (beam_data[28]), difference +0.012 ns; allowed 0.060 ns
   typ against sign-off typ_1p20V_25C: ... inputs difference -0.001 ns; outputs difference +0.006 ns; allowed 0.060 ns
   fast against sign-off fast_1p32V_m40C: ... inputs difference +0.003 ns; outputs difference +0.003 ns; allowed 0.060 ns
   check views: PASS (0 faults)
   scan shift: PASS, 8 chains, 7357 flops, 1972 shifts at 50 ns, 4 s (0 faults)
   reset from X: PASS, both resets for 4 ring_clk cycles, then 8 cycles, seed 1, 0 s (0 faults)
   clk at slow: 6882 sinks (6873 registers, 9 macros), insertion 1.777 ns, skew 0.540 ns
   clk at typ: 6882 sinks (6873 registers, 9 macros), insertion 1.166 ns, skew 0.363 ns
   clk at fast: 6882 sinks (6873 registers, 9 macros), insertion 0.819 ns, skew 0.260 ns
   clock report at slow: PASS (0 faults)
   rule report: PASS, violations rule 1 0, rule 2 0, rule 3 0

All six written SDC files passed their check (four lines are left out above), and the 16 fault cases
of the views each failed for their own reason. The size table and the worst paths came out as in
the specification and in the record of F2. runs/signoff.csv was written again with the same 17
figures, so it did not change.

The final DEF is byte for byte that of F2, so every sign-off figure equals F1's and F2's: setup
+0.273 ns (func, slow), hold +0.078 ns (func, fast), shift setup +5.094 ns, skew 0.233 ns at the
registers, IR drop 0.28%, 44.5 mW, 49,386 cells.

Hand-off files
--------------

build/pnr/ holds ``final.gds``, ``final.v`` and ``final.def``, and build/pnr/views/ holds
``galangal_rfi.lef``, ``galangal_rfi_{slow,typ,fast}.spef``, ``galangal_rfi_{slow,typ,fast}.lib``,
``galangal_rfi.{func,shift}.{slow,typ,fast}.sdc`` with a ``.notes`` file each, and
``galangal_rfi.rules.rpt``. The rule report counts zero violations of each rule: clock tree nets
off Metal4 and Metal5 (0 of 482), scan flops and cells of five or more pins without a free site on
each side (0 of 13,557), and shapes on the 1,009 reserved Metal5 tracks (0).

What moved
----------

The layout did not change. The hand-off views and the project's clock report moved, because they
now use each corner's parasitics with the technology LEF's via resistances in place of one nominal
extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - F1 and F2
     - F3
   * - total wire capacitance of the SPEF, slow / typ / fast (sign-off: 578.6 / 516.6 / 454.6 pF)
     - 528.5 pF, one file
     - 578.6 / 516.6 / 454.6 pF
   * - model session setup slack, slow (no derates)
     - +0.918 ns
     - +0.727 ns
   * - model session hold slack, fast (no derates)
     - +0.136 ns
     - +0.130 ns
   * - model against sign-off, worst input / output setup slack, slow
     - +0.191 / +0.357 ns off
     - +0.040 / +0.012 ns off
   * - clk insertion, slow / typ / fast (clock report)
     - 1.727 / 1.175 / 0.862 ns
     - 1.777 / 1.166 / 0.819 ns
   * - clk skew with the macros, slow (clock report)
     - 0.527 ns
     - 0.540 ns
   * - hand-off SDC
     - the constraints in constraints/, which source the sign-off helper
     - six files written by the timer, no ``source``, delays resolved per corner

Not checked
-----------

- Metal and active density: not checked in the block (the DRC run notes it), left to the chip's fill.
- SRAM macro interiors: DRC and LVS treat the nine macros as the kit's black boxes.
- RTL check: 389 of 24,799 compare points rest on 20,000 random cycles, because their proof did not
  finish.
- Equivalence and RTL checks: run with ``scan_en`` and ``test_mode`` at 0, scan outputs left out.
  The scan shift simulation covers the chains.
- Hand-off views: checked by the project's own check only. The model check compares setup at the
  ports, not hold. A few ring input pins read more pessimistic in the model than in sign-off,
  because the model leaves out the block's internal path exceptions.
- Flow timing: the layout database holds the via resistances at a tenth of the technology LEF's
  values (the platform's wire settings), so the flow's own timing after routing saw less via
  resistance than sign-off. Sign-off, which uses the LEF's values, passed with the margins above.
- Mutants: the two survivors of the draw (``u_ref.old_power`` without reset and
  ``u_engine.magnitude_or`` bit 0 stuck at 1) are argued in the design review, not caught by a test.
