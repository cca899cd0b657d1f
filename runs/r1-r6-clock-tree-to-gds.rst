Runs T1 to R6: clock tree to GDS
================================

All runs start from the P1 placement (3_place.odb of the current netlist, 46,327 cells), on 8
threads. These runs were made on the scripts before they were committed; their final form is
commit 22587ab, and run F1 repeats the whole flow from a clean checkout. Timing is at the slow corner in func unless named; skew and insertion
are over every register and macro clock pin, each pin at the middle of its early and late arrival.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS
     - hold WNS
     - clk skew slow
     - overflow
     - router DRC
     - cells
     - cause and fix
   * - T1
     - tree only
     - -0.082
     - -0.581
     - 0.352
     - --
     - --
     - --
     - Plain tree: macros lead by 0.22 to 0.29 ns, short of 0.3. Their branches are rebuilt.
   * - T2
     - tree, lead
     - --
     - --
     - 0.697
     - --
     - --
     - --
     - Branch buffers taken out and the macro pin moved onto the shared net above: the long pin wire
       slowed its other loads by 0.13 ns. Fix: one buffer per macro at the tap net's nearest pin.
   * - T3
     - tree, lead
     - --
     - --
     - 0.620
     - --
     - --
     - --
     - Leads came out 0.06 ns over their aim: the register mean included the ring_clk registers.
       Fix: the mean of the macros' own clock.
   * - R1
     - route
     - met
     - met
     - 0.640
     - 0
     - 0
     - 48,668
     - The extraction after routing was not loaded into the timer, which stayed on estimates;
       routing adds 0.06 ns to the lead, and the tap was placed against the macro origin. Fix:
       extraction straight into the timer (a tool procedure), tap at the pin, lead aimed at 0.33 ns.
   * - R2
     - final
     - +0.054
     - +0.100
     - 0.562
     - 0
     - 0
     - 48,848
     - 84 ports without a buffer, ring_clk driving 10 pins. Fix: buffer_ports, gates on the clock
       port behind buffers; setup margin 0.1 ns after a thin +0.054.
   * - R3
     - final
     - +0.349
     - +0.100
     - 0.633
     - 0
     - 0
     - 48,810
     - New netlist (7,357 registers): a branch of five buffers left only a 0.48 ns step. Fix: taps
       along the branch too, branches found before any is taken out.
   * - R4
     - final
     - +0.771
     - +0.101
     - 0.501
     - 0
     - 0
     - 48,886
     - signoff parasitics failed on the nine macro clock nets (buffer and net of one name); the
       project's rule report found a clock buffer left with no load. Both mended in R5.
   * - R5
     - final
     - +0.521
     - +0.100
     - 0.504
     - 0
     - 0
     - 48,842
     - Rules clean; sign-off electrical then failed on u_app_mem1 A_DOUT[32] at 116.6 fF against
       the 64 fF that the macro Liberty means (it states 6.4e-14 pF, which the repairs read as none).
       Fix: macro outputs whose estimate passes 48 fF get a buffer at the pin (5 of 544).
   * - R6
     - GDS
     - +0.443
     - +0.100
     - 0.511
     - 0
     - 0
     - 49,386
     - Best run, commit-ready scripts. Rules clean, sign-off checks below pass.

R6 in figures (flow timer, nominal extraction; sign-off's slow corner uses 1.12 times the
capacitance and reads setup 0.17 ns lower):

.. code-block:: text

   timing final func at slow: setup slack 0.443 ns, TNS 0.000 ns; hold slack 0.240 ns, TNS 0.000 ns
   timing final func at fast: setup slack 2.783 ns, TNS 0.000 ns; hold slack 0.100 ns, TNS 0.000 ns
   timing final shift at slow: setup slack 5.151 ns, TNS 0.000 ns; hold slack 0.240 ns, TNS 0.000 ns
   timing final shift at fast: setup slack 6.856 ns, TNS 0.000 ns; hold slack 0.100 ns, TNS 0.000 ns
   clock clk at slow: 6873 registers 1.436 to 1.647 ns, mean 1.551; 9 macros; skew 0.511 ns, insertion 1.729 ns
   clock clk at fast: 6873 registers 0.649 to 0.756 ns, mean 0.696; 9 macros; skew 0.247 ns, insertion 0.794 ns
   global route: 655 gcell edges over the adjusted capacity (1,878 tracks), all with free tracks left
   rule clock layers: 482 clock nets above the leaves, 0 shapes farther than 3.78 um from a pin
   rule reserved tracks: 0 Metal5 shapes on reserved tracks
   rule padding: 19 padded masters, 0 padded sites taken by other cells, 0 decap cells
   routing: 0 rule violations; wiring: 0 faults; antennas: 0 violations; macro outputs: 0 over 64 fF
   final: 49386 cells (7357 registers, 8092 buffers), cell area 876248 um2, utilization 48.34%

   sign-off (R6): setup slack 0.273 ns (func slow), hold slack 0.078 ns (func fast),
   clock_skew_ns 0.233 (registers), port_skew_ns 0.168, clock_slew_ps 62.5, router_violations 0

Run time from 3_place.odb with make gds: 75 s (clock tree and repair 30 to 40 s, routing about 30 s,
fill and checks 8 s, GDS 5 s). Sign-off DRC with the extra rules took 33 minutes, LVS 9.
