Lherzolite-VTL
==============

Lherzolite-VTL is a GLONASS FDMA vector-tracking baseband on IHP SG13G2, a
flat chip with a 56-pad ring. Eight correlator lanes on the 35 MHz sample clock
track L1 and L2 signals, and a 22-state Kalman filter on the 140 MHz core clock
steers them from one navigation state. A host reaches the chip over SPI.

Start with the plan for the structure, sizes and margins of the chip. The
interface specification gives what you see at the pads and registers, and the
filter sequencer document gives the filter engine and its memory layouts. The
design review lists what was found in the plan and how each finding is
covered, and the integration notes are for placing the chip on a board or
reusing its views.

.. toctree::
   :maxdepth: 2

   plan
   interface
   pinout
   sequencer
   design_review
   integration
   release
