P1: first placement at full size
================================

The first run of the whole flow on the full RTL, from a clean checkout of commit 5f0a331 with
``make test`` (ENGINE_LANES = 2). It took 70 s from synthesis to the floorplan check.

Synthesis gave 39,680 cells, 7,357 of them registers, and 670,000 um2 of standard cells beside
1,250,308 um2 of macros. The engine alone is about 18,000 cells, so the block is well above the
requirements' estimate of about 31,000 placed cells. With three lanes the engine grows by about
1,800 cells, so two lanes are kept, which is the count nearest the estimate.

.. code-block:: text

   die 2709.60 x 1693.44 um (aspect 1.600), core 2669.28 x 1648.08 um, 4.399 mm2, utilization 46.11%
   placement: 46327 cells (7357 registers, 5036 buffers), cell area 830286 um2, utilization 47.29%
   timing func at slow: setup WNS 0.090 ns, TNS 0.000 ns; hold WNS -0.681 ns, TNS -195.267 ns
   timing func at fast: setup WNS 2.653 ns, TNS 0.000 ns; hold WNS -0.283 ns, TNS -82.358 ns
   timing shift at slow: setup WNS 4.881 ns, TNS 0.000 ns; hold WNS -0.681 ns, TNS -194.670 ns

The outline follows from the scan-inserted cell area (778,316 um2 after the flop swap) and the
macros at 46%: a core of 2,669.28 x 1,648.08 um inside a die of 2,709.60 x 1,693.44 um. The three
macro rows, the pin gap and the centre gap came out as planned, and every macro's pins face its
logic band.

Setup at the slow corner is met with ideal clocks in both modes, within the 5% aim of the trial
netlist. The synthesis report before repair showed -1.22 ns on the beamformer's stage 7 (from the
weight shift to ``beam_data``); placement and repair closed it. The hold misses are the SRAM inputs
(about 1.0 ns of hold at the slow corner against an ideal clock) and are left to the clock tree,
where the macro clock lead and delay cells at the pins meet them.

What was not run here: the clock tree, routing, parasitic extraction and every sign-off check
after placement. The early sign-off (constraints, exceptions, constrained endpoints) passed on
the placed DEF, and the placed, scan-stitched netlist was proved equivalent to the RTL.
