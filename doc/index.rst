..
   ==========================================================================
   index.rst : entry page of the Lazulite-WDS documents
   ==========================================================================

======================
Lazulite-WDS documents
======================

Lazulite-WDS is the write-data serializer and TSV time-multiplexer of an
HBM4 base die, built in ASAP7 for 1.125 GHz. Its documents are listed
below.

Lazulite-WDS specification
   The architecture, pipeline, floorplan, clock and power plans, test and
   budgets of the block.

Lazulite-WDS interface description
   The ports, registers and behaviour at the block boundary, complete
   enough to verify from.

Lazulite-WDS integration notes
   The hand-off views and what the chip must provide and guarantee.

Lazulite-WDS design review
   The review findings with their fixes and the runs that cover them.

Lazulite-WDS release 1.2
   The changes of the release, its sign-off against release 1.1, the
   deliverables with their state, the hand-off files and the open items.

Lazulite-WDS clear changes
   The two clear changes of releases 1.1 and 1.2, kept beside the frozen
   RTL in ``eco/``, and the ECO stage that lays each into the routed
   partition of the release before.

Lazulite-WDS skew schedule
   The scheduled SRAM clock offsets and the clock trees, generated from a
   flat measurement of the routed levels.

