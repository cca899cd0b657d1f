Trials E1 to E3: release 1.3 status counters by metal-only ECO
================================================================

Release 1.3 is not signed off. The ECO stage ``status_counters`` builds, keeps every base layer and
Metal5 and above, and adds, moves, resizes or removes no cell, but the new logic misses setup at the
slow corner. No ``make signoff`` has run on it.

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

All figures are from sign-off runs with ``--only frozen,slack,electrical`` on the layout of each trial.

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

E3's worst path runs from ``spare_g080_flop_0/Q`` to ``spare_g066_flop_1/D`` (119 of 15,570 endpoints
miss at slow, 11 at typical, none at fast). Its hold miss is a new scan link inside one group,
``spare_g065_flop_1/Q`` to ``spare_g065_flop_0/SCD``, by 10 ps. The mask list of E3 names Metal1 to Metal4
and Via1 to Via3, and the DEF components are unchanged.

Net counts
----------

E3 changed or added 534 nets in the ECO (297 new, 237 base), and sign-off's [frozen] counts 656 rerouted.
The difference is made up of nets without Metal5 wire that the router moved on Metal1 to Metal4 to make
way. The two numbers are not equal, which the issue asks for.

Not run
-------

Bench, coverage and mutants on the patched design in sign-off (the four combined runs passed in the
simulator), equivalence and RTL checks of the ECO netlist, power, DRC, LVS, the hand-off views, the clock
report and the record. Setup closure needs the counter's carry kept inside fewer groups, for example
each group's two bits and their logic placed as one slice with a lookahead across groups.
