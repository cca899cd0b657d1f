Trials E1 to E10 and runs F7, F8: release 1.3 status counters by metal-only ECO
=================================================================================

Release 1.3 clears ``SHORT_BURSTS`` and ``UPDATE_DROPS`` on read and adds ``BYPASSED_UPDATES``, made by
the ECO stage ``status_counters`` in metal alone on the spares of release 1.2. Trials E1 to E10 are
sign-off runs of parts of the configuration on the stage's layout; F7 and F8 are ``make signoff`` from a
clean clone. F7 (commit 649773e) ended with SIGNOFF PASS, but ``make signoff`` ended 1 on the project's
clock report; F8 is the release run (section Run F8).

Base
----

The release 1.2 base was rebuilt from a clean clone of commit 5ee98c2 with an empty HOME
(``make ecos THREADS=8``, build /var/cache/rel12c-build). Its hand-off DEF is byte-identical to the
one built from commit c49cede, and its layer and component digests are committed as
eco/status_counters/base.digest. The stage checks its start against them, and the mask list is written
against them.

Cause and fixes
---------------

The difference (eco/status_counters/delta.sv) is synthesized onto the spare kinds and placed on the
nearest free spares. The groups stand about 200 um apart and hold two flops each, so the 16-bit
counter spans eight groups, and every carry step crosses between groups on a x1 spare gate.

The router first moved neighbouring wires on Metal5 to make way for the new nets, although the held
layers had no capacity for them. Holding untouched nets under dont_touch did not stop it, and a top
routing layer of Metal4 rerouted every net with wire on Metal5. The stage now makes each untouched net
with wire on Metal5 a special net for the route (its shapes copied to special wires, its own wire kept),
routes the changed nets below Metal5, and restores the held nets. Two base nets whose Metal5 wire would
have been rerouted (the drop enable of the drops gate, and ``sums_done``) are not cut. The clear joins
the drops gate's test enable instead, and the engine's event is read from an inverted copy.

Results
-------

All figures are from sign-off runs with ``--only frozen,slack,electrical`` on the layout of each trial (E9 and E10 with ``clocks`` too, and E10 with the project's clock report).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup slow
     - hold fast
     - electrical
     - frozen
   * - E1 (dd04667 less repeaters)
     - area-mapped difference, placed by net centroid
     - −17.156 ns
     - +0.080 ns
     - 17 slew pins over
     - 31 cells counted removed (emptied tie nets)
   * - E2 (dd04667)
     - repeaters on every net over 120 um, often far from their driver
     - −25.854 ns
     - +0.008 ns
     - 88 slew, 20 capacitance pins over
     - pass
   * - E3 (fd9c7d1)
     - gates placed at their cone's sinks, difference synthesized for a 3 ns clock, repeaters only beside the driver
     - −8.687 ns
     - −0.010 ns
     - pass
     - pass: 0 cells added, moved, resized or removed; 656 nets rerouted

   * - E4
     - the counter written as structural cells, its clear and control left to synthesis
     - −6.524 ns
     - not read
     - not read
     - not read
   * - E5
     - the control logic (decode, clearing read, enables) written as structural cells too
     - +0.337 ns
     - pass
     - 2 slew pins over
     - pass
   * - E7
     - no free cell taken in the two groups over the base's worst path; the bypass and short-burst events buffered in g061
     - +0.370 ns on the base's paths, −0.720 ns on ``update_drops[12]``
     - pass
     - pass
     - pass
   * - E8 (16009ee)
     - every counter bit's clear pinned to a named group near its counter
     - +0.364 ns
     - +0.080 ns
     - pass
     - pass: 0 cells added, moved, resized or removed; 470 nets rerouted
   * - E9
     - no new flop on a leaf of a clock gate or a macro (after run F7)
     - +0.372 ns
     - +0.080 ns
     - pass; sign-off's clocks check failed on clock slew at typ, 165.23 ps on 7 pins
     - pass
   * - E10 (b1b58f7)
     - counter slice 3 moved from g054 to g082
     - +0.372 ns
     - +0.080 ns
     - pass; clocks check pass (clock slew 117.37 ps at typ), project clock report skew 0.487 ns at slow
     - pass: 0 cells added, moved, resized or removed; 473 nets rerouted

E3's worst path runs from ``spare_g080_flop_0/Q`` to ``spare_g066_flop_1/D`` (119 of 15,570 endpoints
miss at slow, 11 at typical, none at fast). Its hold miss is a new scan link inside one group,
``spare_g065_flop_1/Q`` to ``spare_g065_flop_0/SCD``, by 10 ps. The mask list of E3 names Metal1 to Metal4
and Via1 to Via3, and the DEF components are unchanged.

E4 to E8 drew the new logic in spare kinds in eco/status_counters/delta.sv rather than leaving its shape
to synthesis, so that the stage can keep each piece inside one spare group:

- E4 wrote the counter as eight two-bit slices, one group each, with its all-ones chain carried from
  group to group through one spare buf_4. The counter's own path closed, but the clears and the
  control that synthesis still mapped were spread over many groups (−6.524 ns at slow). The equivalence
  and RTL checks of sign-off passed on E4's netlist against the patched RTL.
- E5 drew the 0x805 decode, the clearing read, the FIFO room and the count enables in named groups near
  their registers. All 42 slack items passed; the worst path was the base's own, ``alpha_re[0]`` to
  lane 1's ``product_common[29]``, 34 ps worse than in release 1.2 from the coupling of new wires in
  group g063 beside it. Two pins missed slew behind a repeater of ``rsp_data_base[8]`` in g037.
- E7 took no free cell from g063 and g077, the two groups over the base's worst path, buffered the
  bypass and short-burst events in g061, and counted a cut net's leaving loads as room on a clock leaf.
  The base path came back to +0.370 ns, but the clears of ``update_drops`` bits were placed far from
  their flops (g088, g090), and ``update_drops[12]`` missed by 0.720 ns.
- E8 pins every counter bit's clear to a named group near its counter, in the form that the group's free kinds allow
  (a nand2 or an o21ai, followed by an inv, or by a nor2 or a21oi with its inputs tied together). Its worst path is a
  base path again, from memory 1's ``A_DOUT[45]`` to ``u_app.word0_capture1[45]``, at +0.364 ns
  (release 1.2: +0.479 ns on the same path); the new paths keep +1.46 ns or more, and the counter's
  chain about +2.0 ns.

Trial E6 is not in the table: its figures were not kept.

The route of E8 holds every untouched net as a special net while the changed nets are routed
(``eco_hold_untouched all``), and frees an untouched net only where a rule violation is left beside it,
for up to three rounds. E8 routed 456 changed nets and freed 14 untouched ones, which the stage's log
lists (``freed and routed again``).

Run F7
------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` from a clean clone of commit 649773e with an empty
build folder and HOME (138 minutes). It rebuilt the base, checked it against the base digests (``layout
digest: PASS, 34 layers and the DEF components as in eco/status_counters/base.digest``), ran the spare ECO
and this ECO, and signed off the last: ``SIGNOFF PASS galangal_rfi: 30 passed; not applicable: rebuilt,
levels, faults, record``, with [frozen] 11 of 11 and the goals 16 of 16. The mask list named Metal1 to
Metal4 and Via1 to Via3, with the DEF components unchanged.

``make signoff`` still ended 1, on the project's clock report at slow:

::

    clk at slow: 6904 sinks (6895 registers, 9 macros), insertion 1.936 ns at u_engine.n_sum[6]$_DFF_PN0_/CLK, earliest 1.329 ns at spare_g068_flop_1/CLK, skew 0.607 ns
    FAIL clk at slow: skew 0.607 ns over 0.6 ns, latest u_engine.n_sum[6]$_DFF_PN0_/CLK

Cause: the ECO clocked the flops of g054 and g068 from ``clknet_leaf_30_clk``, whose one sink was the
clock gate of ``n_sum``. The stage took a leaf as ungated when it is reached from the clock port through
buffers alone, which that leaf is, but the tree builder had balanced it for the gate's own tree below it.
The four flops arrived 0.44 ns before the mean register, and their 335 um of wire on the leaf delayed the
gate's tree, so ``n_sum[6]`` became the latest sink. Sign-off's clocks check passed, since its skew is
taken on the registers of the port groups alone; its clock slew at typ read 149.87 ps at
``spare_g054_flop_0/CLK``, 0.13 ps inside the limit.

Fixes:

- E9: a leaf that clocks a clock gate or a macro is no longer taken for a new flop. Skew at slow came to
  0.488 ns and setup at slow to +0.372 ns, but no other leaf with room and without Metal5 wire lies within
  350 um of g054, and the buf_2 leaf that its flops took (``clknet_leaf_201_clk``) missed sign-off's clock
  slew at typ on its 7 pins, 165.23 ps at ``spare_g054_flop_0/CLK`` against 150 ps.
- E10: slice 3 of the counter moves from g054 to g082, a row above the ring, 171 um from a register leaf.

Run F8
------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` from a clean clone of commit b1b58f7 with an empty
build folder and HOME (143 minutes), recording runs/signoff.csv. Report lines:

::

    spare site check: PASS
    layout digest: PASS, 34 layers and the DEF components as in eco/status_counters/base.digest
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    6 of 6 items passed, 73 s
    PASS  placement    3 of 3 items passed, 87 s
    PASS  antenna      1 of 1 items passed, 153 s
    PASS  crossings    7 of 7 items passed, 230 s
    PASS  frozen       11 of 11 items passed, 433 s
    PASS  grid         7 of 7 items passed, 2095 s
    PASS  lvs          11 of 11 items passed, 2716 s
    PASS  parasitics   3 of 3 items passed, 3161 s
    PASS  electrical   19 of 19 items passed, 3161 s
    PASS  corners      12 of 12 items passed, 3164 s
    PASS  slack        42 of 42 items passed, 3165 s
    PASS  rtl          7 of 7 items passed, 3430 s
    PASS  exceptions   3 of 3 items passed, 3661 s
    PASS  clocks       16 of 16 items passed, 3662 s
    PASS  constrained  19 of 19 items passed, 3662 s
    PASS  sdc          23 of 23 items passed, 3663 s
    PASS  equiv        6 of 6 items passed, 3667 s
    PASS  macros       11 of 11 items passed, 3681 s
    PASS  bench        16 of 16 items passed, 3843 s
    PASS  power        4 of 4 items passed, 3928 s
    PASS  routing      6 of 6 items passed, 4023 s
    PASS  coverage     3 of 3 items passed, 4059 s
    PASS  gatesim      24 of 24 items passed, 4160 s
    PASS  ir           2 of 2 items passed, 4487 s
    PASS  mutants      2 of 2 items passed, 4529 s
    PASS  drc          3 of 3 items passed, 6558 s
    PASS  goals        16 of 16 items passed, 0 s
    figures: bench_throughput_pct=100 bench_beam_latency_cycles=7 bench_thru_latency_cycles=3 synth_cells=40053 die_area_um2=4.5885e+06 core_area_um2=4.3992e+06 cell_area_um2=9.149e+05 wire_length_um=3.8712e+06 power_mw=40.35 period_ns=8.333 setup_slack_ns=0.37177 hold_slack_ns=0.080338 timed_endpoints=46381 exceptions=16 excepted_endpoints=468 max_delays_ns=8 die_aspect=1.6001
    SIGNOFF PASS galangal_rfi: 30 passed; not applicable: rebuilt, levels, faults, record
    (the base layout's own power, slack and clocks run, build/signoff/galangal_rfi.base: SIGNOFF PARTIAL galangal_rfi (not signed off))
    flow timing: PASS
    check views: PASS (0 faults)
    scan shift: PASS, 8 chains, 7379 flops, 2006 shifts at 50 ns, 5 s (0 faults)
    clk at slow: 6904 sinks (6895 registers, 9 macros), insertion 1.867 ns at u_nom.capture1[10]$_DFF_PN0_/CLK, earliest 1.379 ns at u_nom.u_nom_mem1.u_macro/A_CLK, skew 0.487 ns
    clk at typ: 6904 sinks (6895 registers, 9 macros), insertion 1.173 ns at u_app.w_weights[142]$_DFF_PN0_/CLK, earliest 0.863 ns at u_nom.u_nom_mem0.u_macro/A_CLK, skew 0.310 ns
    clk at fast: 6904 sinks (6895 registers, 9 macros), insertion 0.800 ns at u_cov.g_bank[0].wdata[55]$_DFF_PN0_/CLK, earliest 0.580 ns at u_nom.u_nom_mem0.u_macro/A_CLK, skew 0.221 ns
    floorplan check: PASS (0 faults)
    eco timing: PASS
    mask list: 7 layers changed: Metal1.drawing 8/0, Metal2.drawing 10/0, Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0, Via3.drawing 49/0, Metal4.drawing 50/0, DEF components unchanged
    spares left: 267 used, 89 groups with a free flop, reach 363.2 um at 1740, 1113 (g088)
    spare check: PASS
    spare site check: PASS
    real	143m31.473s

Before and after
----------------

F6 is release 1.2's sign-off run on the spare ECO's layout; F8 signs off the status_counters ECO on top
of it. Slacks are sign-off's (``--record``), skew and insertion the project's clock report on the
hand-off SPEF of each corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - F6 (release 1.2)
     - F8 (release 1.3)
   * - setup slack, func, slow / typ / fast (ns)
     - +0.371 / +1.965 / +2.736
     - +0.372 / +1.965 / +2.737
   * - hold slack, func, slow / typ / fast (ns)
     - +0.251 / +0.151 / +0.080
     - +0.251 / +0.151 / +0.080
   * - setup slack, shift, slow (ns); hold, shift, fast (ns)
     - +4.984; +0.080
     - +4.909; +0.080
   * - power on the workload (mW)
     - 40.21
     - 40.35 (clock network 6.53, sequential 17.43, combinational 12.44, macros 3.95 mW)
   * - clk skew with the macros, insertion, at slow (ns)
     - 0.495, 1.860
     - 0.487, 1.867
   * - sign-off's clock skew at the registers (ns)
     - 0.177
     - 0.182
   * - placed cells; added, moved, resized, removed
     - 52,865; 0, 0, 0, 0 (against the base)
     - 52,865; 0, 0, 0, 0 (against F6)
   * - nets rerouted ([frozen])
     - 679 (the spare ECO's tie nets)
     - 473 (458 changed or added, 15 untouched freed)
   * - spares used
     - 0 of 2,425
     - 267 of 2,425 (16 flops, 4 antenna diodes)
   * - masks changed against release 1.2
     - none
     - Metal1 to Metal4, Via1 to Via3
   * - wire length (um)
     - 3,802,550
     - 3,871,175
   * - timed endpoints
     - 46,284
     - 46,381
   * - static IR drop, worst rail
     - 0.23% (2.72 mV)
     - 0.23% (2.72 mV)

Net counts
----------

The ECO changed or added 458 nets: 263 new nets and 195 base nets whose pins it cut or joined. The router
then freed 15 untouched nets beside rule violations that were left with them held, and routed them again
(eco.log, ``15 untouched nets freed and routed again``). Sign-off's [frozen] counts 473 nets rerouted,
which is 458 + 15. The 15 freed nets are the difference from the requirement that the rerouted count
equal the nets the ECO changed or added, and they stay a listed miss: each was rerouted on Metal1 to
Metal4 alone (Metal5 and above are held and [frozen] passes on them), and the rerouted wires are in the
SPEF, the timing and the DRC of F8. They are ``_20064_``, ``_20069_``, ``_20073_``, ``_20103_``,
``_20107_``, three words of the request FIFO, ``net3062``, ``net6206``, ``net7116``, two scan enable nets,
one reset tree net and the gated clock leaf ``clknet_leaf_5__00618_``. E3 counted 656 rerouted for 534
changed.

What failed or went unchecked
-----------------------------

- F7 ended ``make signoff`` with status 1 on the project's clock report (section Run F7); F8 is its
  rerun after the fix.
- The 15 freed untouched nets above.
- The abstract LEF is not the same file as release 1.2's: ``make lef-diff`` on F8's layout reads
  ``lef diff: 4 section layers differ; 0 of 536 pins differ, header unchanged (obstructions on Metal1 to Metal4), read on the layout of trial E10, which F8 rebuilt from the same inputs``. The chip sees the same pins, size and Metal5 and above; the obstructions on Metal1 to
  Metal4 follow the new wires.
- The ECO's antenna repair used four spare diodes (listed in the used list), two in g080 and one each in
  g052 and g066. A spare diode stays in its group, so it sits up to 164 um from the nearest other pin of
  its net (``eco_status_rsp_data_13_``); sign-off's antenna check passed with them, and their distance
  is not checked otherwise.
- The gated clock leaf ``clknet_leaf_5__00618_`` was among the freed nets and was routed again on Metal1
  to Metal4; the clock report and sign-off's clocks check passed on the result.
- The worst setup path at slow is a base path, ``alpha_re[0]`` to lane 1's ``product_common[29]``, as in
  release 1.2; the new paths keep +1.12 ns or more, the worst into bit 15 of the response FIFO from
  ``cmd_addr[0]`` through the 0x805 decode.
- What sign-off does not check for the base (README, section Status) holds here too: density, the inside
  of the macros, RTL compare points on random cycles, scan mode in the equivalence and RTL checks. The
  hand-off views, the spare check, the mask list, the spares left and the digest checks are the
  project's own checks, run by ``make signoff`` in F8.
