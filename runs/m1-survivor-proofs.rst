M1: survivor proofs
===================

Run M1 settles the two mutant survivors of release 1.0 that the design review argued but no test
reached: ``u_ref.old_power`` without its reset, and bit 0 of ``u_engine.magnitude_or`` stuck at 1.
It is ``make prove-survivors THREADS=4`` and ``make prove-survivors-fault THREADS=4`` at commit
15d56fa, with the RTL of release 1.1 (frozen at f201ca0), and beside them ``make
proof-old_power_alone`` and ``make proof-magnitude_or_chain``. No layout was built. The logs are
build/proofs/NAME/equiv.log, and the checker's own lines are kept with the tools (tools/README.rst).

Each proof builds the mutant from the current RTL, writes a reference of the unit and of its
mutant, and proves them equal from reset: ``rst_n`` at 0 for one ``clk`` edge, then the same
inputs in both in every cycle with ``scan_en`` at 0, and the outputs and macro pins compared in every
cycle. The register that the mutant leaves without reset may power up to any value.

.. code-block:: text

   prove-survivors: old_power_unreset is equivalent
   prove-survivors: magnitude_or_stuck differs at an output, a listed miss
   mutate: build/proofs/twice.mutant: 'end' is found 15 times in rtl/ref_power.sv, not once
   prove-survivors-fault: old_power_control differs, as it must
   prove-survivors-fault: magnitude_or_control differs, as it must

``make prove-survivors`` took 1 min 36 s and the fault target 17 s, on a machine shared with
other runs.

Reference power
---------------

On ``u_ref`` alone the mutant differs at the port ``old_power``, from the first cycle after reset
until the first step 2 of a read-modify-write loads the register. The only reader of that port is
``u_cov``, which loads it while ``old_power_valid`` is 1. The proof is therefore made on
``u_ref`` and ``u_cov`` wired as in ``galangal_rfi`` (``proofs/ref_power_reader.sv``), with the dump
bus and the pins of the five macros as outputs, and there the mutant is equivalent. A first attempt
on the whole block ran out of its 600 s budget with neither a proof nor a difference. The control
mutant inverts the enable of the capture gate, and its proof ends with a difference at
``A_DIN[30]`` of the reference memory.

Update engine
-------------

On the engine alone, with the dump bus free, the mutant differs at ``upd_data[76]`` 40 cycles
after reset. In the trace the first dump word after reset is word 8, with no words 0 to 7 before
it, so ``magnitude_or`` still holds 0 and the power word (0x8cdc2ad8) is above the threshold
(0x1a39467e). The original takes the bypass and the mutant does not, and words of later dumps reach
the raw sums while the mutant projects. The covariance unit sends words 0 to 8 on consecutive
cycles (specification, section Covariance and power), so the trace is not one that the block
produces. The survivor stays a listed miss on its unit, and ``prove-survivors`` holds that verdict.

Two larger units were tried. With ``u_cov`` in front of the engine and its burst inputs free, the
proof found a difference at ``upd_data[192]`` 60 cycles after reset, but only after ``burst_done`` pulses on
consecutive cycles, which ``u_snap`` never does. That unit was dropped and its trace was not kept.
With ``u_snap``, ``u_ref`` and ``u_cov`` in front (``proofs/update_engine_chain.sv``), the proof
found no difference and no proof in its 900 s and stopped after 13 min 25 s. The argument of the
design review is therefore not proved for the block. The control mutant holds bit 0 of
``upd_channel`` at 1, and its proof ends with a difference at ``upd_channel[0]``.

.. list-table::
   :header-rows: 1

   * - survivor
     - before M1
     - after M1
   * - ``u_ref.old_power`` without reset
     - argued in the design review
     - equivalent with its reader ``u_cov``; differs at ``old_power`` on ``u_ref`` alone
   * - ``u_engine.tag_for_d`` without reset
     - argued in the design review
     - equivalent from reset on the engine, in two parts (``make prove-tag-for-d``, release 2.0)
   * - ``u_engine.magnitude_or`` bit 0 stuck at 1
     - argued in the design review
     - differs on the engine alone (a dump that starts with word 8); undecided in 900 s with
       ``u_snap``, ``u_ref`` and ``u_cov`` in front

The engine's register tag_for_d without reset (release 2.0)
-----------------------------------------------------------

The survivor ``u_engine.tag_for_d`` without reset was argued in the design review until release 2.0.
``make proof-tag_for_d_unreset THREADS=4`` (the equivalence checker on the engine alone, 900 s) ended
undecided (exit 2) at commit fe60c26, and so did the same job with each of the checker's two other
settings for registers that no reset sets, run by hand from that job file with the one setting added
(the log lines are in tools/eqcheck/tag_for_d_trials.log). The setting that the checker's message
suggests lets the start value be chosen to suit, which is a weaker claim, so it was not taken.

``make prove-tag-for-d`` proves it with the open tools instead (commit 2efa3b0, 1 min 42 s for both
targets):

.. code-block:: text

   pair: tag_for_d_unreset.mutant part readers: 243 inputs, 4 of them free start bits of unreset registers, 8087 registers
   pair: build/proofs/pair/tag_readers: proved; Property proved.  Time =     0.06 sec
   pair: tag_for_d_unreset.mutant part isolation: 239 inputs, 0 of them free start bits of unreset registers, 8067 registers
   prove-tag-for-d: u_engine.tag_for_d without reset is equivalent to the engine from reset: its two reads equal the engine's (pdr), and it reaches no output otherwise (isolation)
   pair: tag_power_up_control.mutant part readers: 251 inputs, 12 of them free start bits of unreset registers, 8096 registers
   pair: build/proofs/pair/control_readers: differs; Output 0 of miter "model" was asserted in frame 3.  Time =     0.02 sec
   pair: upd_valid_power_up_control.mutant part isolation: 240 inputs, 1 of them free start bits of unreset registers, 8068 registers
   prove-tag-for-d-fault: the readers control differs, as it must
   prove-tag-for-d-fault: the isolation control keeps 1 free start bit(s), as it must

The model (proofs/engine_pair.sv and proofs/engine_pair_top.v) holds the engine and the mutant on the
same inputs. Its clock changes at every step, the reset is held until the first rising edge and then
follows a free input that may pulse between edges, and every clock gate is a latch and an AND
(proofs/clock_gate_cell.sv, written from the cell's function). The mutant's register starts free (its
four bits, one of them unused, are the 4 free start bits); every other register starts at 0, which the
first reset overrides. The first part shows that the mutant's two reads of the register, the D sums'
gate enable and ``sums_done``, equal the engine's at every step; the second that, with those reads
driven from the engine's, nothing of the register is left in the model. The first control (three tag
registers unreset) differs three steps after the start; the second (``upd_valid`` unreset) shows that
the second part sees a register that reaches an output by another way. Scan mode is not covered:
``scan_en`` is 0.

A direct comparison of every output, the mutant's reads left as they are, was tried with ABC: its
register correspondence (``&scorr``) merged only about 70% of the registers, even for two identical
copies of the engine in this model, and pdr ended undecided after 600 s. It is not claimed.

Not checked
-----------

- The engine survivor under the dump order of the block. The proof with its feeding units ended
  undecided, so only the review's argument covers it.
- Scan mode. ``scan_en`` is held at 0 in every proof, as the functional mode holds it.
- A reset pulse between two ``clk`` edges. Reset acts at the edges of ``clk`` in the proofs.
- The stuck bit is written as a reset value of 1 and a load that sets bit 0. That equals the
  stuck bit from the first reset on, not before it.
- The engine's control mutant differs in the first cycle after reset. It shows that the outputs are
  compared, while the depth of the search is shown by the survivor's own trace of 40 cycles.
- ``make prove-survivors`` is not part of ``make test``, because its 1 min 36 s is close to the
  2-minute bound on a shared machine.
- The proofs compare the wrappers' wiring with nothing. ``proofs/ref_power_reader.sv`` and
  ``proofs/update_engine_chain.sv`` copy the connections of ``galangal_rfi`` and must be kept with it.
