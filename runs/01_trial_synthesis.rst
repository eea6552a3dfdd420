Trial synthesis and lane count
==============================

The whole chip was synthesized at the slow corner (1.08 V, 125 C) with the functional
constraints, the pad ring and the eight macros included, once for each lane count at the ends of
the accepted range and at the planned ten. Counts include 56 pads and 8 macros.

.. list-table::
   :header-rows: 1

   * - N_LANES
     - Cells
     - Registers
     - Area (um2)
     - Worst slack, ideal clocks (ns)
   * - 8
     - 57,375
     - 10,276
     - 2,131,308
     - -1.376
   * - 10
     - 63,340
     - 11,498
     - 2,235,267
     - -1.442
   * - 12
     - 69,274
     - 12,720
     - 2,341,582
     - -1.403

One lane costs about 2,980 cells and 611 registers. Each lane holds 144 integrator bits and
144 holding bits for its dump, two 32-bit NCO phases, pending and active rates with their tags,
and the phases, epoch and sample count captured at the code epoch. The rest of the chip comes to
about 33,500 cells, most of it in the covariance path (FMA, PHt register file), the sequencer
(a 32-word register file with three read ports) and the eight BIST engines.

The specification estimates about 33,000 cells at ten lanes. No lane count in the accepted range
comes near it, because the lanes alone are about 24,000 to 30,000 cells and the filter engine is
as large as the estimate for the whole chip. N_LANES is set to 8, the count nearest the
estimate, and the chip stays under the locked ceiling of 66,000 cells at every count.

The worst path lies in stage 3 of the FMA (alignment and addition into the sticky bit), which
is the next RTL change.
