Runs
====

Each row is one run of the flow. WNS is on clk_core at the slow corner, hold at the fast corner.
Overflow is the global router's, DRC the detailed router's count of markers.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - Trial synthesis (10 lanes)
     - synthesis
     - -1.442 (ideal)
     - -305.7
     - not run
     - not run
     - not run
     - 986,200
   * - First placement (8 lanes)
     - scan stitching
     - +0.495
     - 0
     - not run
     - not run
     - not run
     - 869,502
   * - Test clock muxes not copied (03)
     - GDS and checklist
     - +0.682
     - 0
     - +0.094
     - 131
     - 82
     - 1,147,795
   * - Scan chains end on a flop with a reset (04)
     - GDS and checklist
     - +0.680
     - 0
     - +0.093
     - 136
     - 82
     - 1,147,267
   * - First whole sign-off
     - GDS, whole sign-off
     - +0.683
     - 0
     - +0.100
     - 0
     - 82 router markers; 11 DRC rules
     - 1,145,900
   * - Core clock repeater folded into the root buffer (05)
     - GDS and checklist
     - +0.661
     - 0
     - +0.073
     - 112
     - 82
     - 1,147,280
   * - Clock slew limit, clock pad edges (06)
     - GDS and checklist
     - +0.623
     - 0
     - +0.089
     - 107
     - 82
     - 1,149,529
   * - Pad straps clear of the grid's own wires (07)
     - GDS and checklist
     - +0.623
     - 0
     - +0.089
     - 107
     - 0
     - 1,149,529
   * - Own fill in every density window (08)
     - GDS, density deck
     - not run
     - not run
     - not run
     - not run
     - not run; density deck 0 markers (30 with the kit's filler)
     - not run
   * - Whole flow again, timing sign-off (09)
     - GDS, checklist, sign-off timing
     - +0.643
     - 0
     - +0.102
     - 107
     - 0
     - 1,149,529
   * - Whole sign-off at the RTL freeze
     - GDS, whole sign-off
     - +0.553
     - 0
     - +0.096
     - 93
     - 0 router markers; DRC M1.e 5
     - 1,145,400
   * - Macro edges and core tree balance (11)
     - GDS, sign-off without the bench checks
     - +0.549
     - 0
     - +0.081
     - 158
     - 0 router markers; DRC 0
     - 1,154,300
   * - Whole sign-off with every bench run passing (12)
     - GDS, whole sign-off
     - +0.529
     - 0
     - +0.092
     - 74
     - 0 router markers; DRC 0
     - 1,154,600
   * - Whole sign-off on the frozen outline (13)
     - GDS, whole sign-off
     - +0.656
     - 0
     - +0.091
     - 167
     - 0 router markers; DRC 0
     - 1,173,400
   * - Release 1.0 sign-off (14)
     - GDS, views, whole sign-off and release run
     - +0.656
     - 0
     - +0.091
     - 167
     - 0 router markers; DRC 0
     - 1,173,400
   * - Release 1.0.1 sign-off (15)
     - GDS, views, antenna decks, whole sign-off and release run
     - +0.656
     - 0
     - +0.091
     - 167
     - 0 router markers; DRC 0
     - 1,173,400
   * - Release 1.1 sign-off, revision A (16)
     - GDS, views, whole sign-off and release run
     - +0.656
     - 0
     - +0.091
     - 167
     - 0 router markers; DRC 0
     - 1,173,400
   * - Release 1.1 sign-off, revision B (16)
     - metal-only ECO, GDS, views, antenna decks, whole sign-off and release run
     - +0.655
     - 0
     - +0.091
     - none added (incremental global route of the 25 touched nets)
     - 0 router markers; DRC 0
     - 1,173,400

   * - Release 2.0 sign-off, revision C (17)
     - GDS, views, antenna decks, whole sign-off and release run
     - +0.507
     - 0
     - +0.044
     - 466
     - 0 router markers; DRC 0
     - 1,165,124
   * - Core clock tree after release 2.0: taps for the late gates (18)
     - GDS, views, antenna decks, whole sign-off
     - +0.559
     - 0
     - +0.101
     - 337
     - 0 router markers; DRC 0
     - 1,166,920
   * - Reset and transfer mends after release 2.0 (19)
     - synthesis to GDS, views, antenna decks, whole sign-off
     - +0.450
     - 0
     - +0.088
     - 110
     - 0 router markers; DRC 0
     - 1,181,090
   * - Core clock tree levels after the reset mends (20)
     - clock trees to GDS, views, antenna decks, whole sign-off
     - +0.621
     - 0
     - +0.086
     - 118
     - 0 router markers; DRC 0
     - 1,176,950
   * - Core clock tree built from the pad (21)
     - clock trees to GDS, views, antenna decks, whole sign-off
     - +0.513
     - 0
     - +0.099
     - 144
     - 0 router markers; DRC 0
     - 1,182,530

``vtl_chip_head.png`` is the final layout at the head of the repository (21).

``vtl_chip_final.png`` is release 2.0's final layout, drawn by ``make picture
PICTURE_STAGE=9_eco``, which the ECO stage of ``make gds`` runs.

``vtl_chip_revb_eco.png`` stays as release 1.1's record of revision B's metal-only ECO on the
release layout. Its generator, ``flow/revb_picture.tcl``, is in commit 998c556 and no longer
in the design's sources. ``make revb-picture`` draws it again in that commit's checkout, which
``make release-1.1`` sets up in ``build/release_1_1/src``.
