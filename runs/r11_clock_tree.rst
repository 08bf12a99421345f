==================================================
r11 Clock tree: root gate feed and buffer sizes
==================================================

1 Run
=====

Three variants of the clock-tree stage ran from the placed database of r10 (same netlist, same placement), each
through routing, the ECO stage and the project's clock check. Each variant takes away one cause that r10 found.

==========  =============================================================================
Variant     Change
==========  =============================================================================
A           The root gate's clock input moves from the shared leaf buffer to the root
            buffer's output, after the tree is built
B           BUFx4 is left out of the tree's buffer list
C           A and B together
==========  =============================================================================

2 Result
========

Variant C cut insertion by 31 ps and kept setup and hold within a few picoseconds of r08, so it went into commit
c266e9e. Variant A alone moved the gated branches ahead of the port registers' mean arrival, so hold repair
added buffers on input paths and setup fell to +20.8 ps.

==========  ===========  =========  ==============  ============  ============
Variant     Insertion    Skew       Macro pins      Setup, SS     Hold, FF
==========  ===========  =========  ==============  ============  ============
r10         352.3 ps     31.3 ps    327.0-347.5 ps  +89.1 ps      +16.0 ps
A           334.4 ps     47.7 ps    290.6-313.4 ps  +20.8 ps      +16.2 ps
B           333.7 ps     39.0 ps    298.0-319.2 ps  +33.3 ps      +16.0 ps
C           320.9 ps     51.1 ps    269.8-292.3 ps  +53.8 ps      +16.0 ps
==========  ===========  =========  ==============  ============  ============

In variant C the macro clock pins are the earliest sinks, so the RAM stage launches about 30 ps ahead of its
capture register and the macros' input paths gain hold margin. The skew of 51.1 ps stays within the 80 ps limit.
The same scripts at commit c266e9e, run on the merged tree, gave the identical figures (run r12).
