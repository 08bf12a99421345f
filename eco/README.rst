===============================================
Rayne-TBU release 1.1: ERR_INJECT codeword ECO
===============================================

1 Change
========

Release 1.1 adds the ``CODEWORD`` field (bits 13:12) to ``ERR_INJECT``, so that software can reach the ECC decoder of
every codeword of every macro. Interface and register map, section 6.2, gives the field and the outcome of every
value. Release 1.0 (commit 85b5889) stays buildable as released: its RTL, testbench, flow scripts, routed database
and GDS are not changed by the ECO, which is applied to copies under ``build/eco``.

2 Source patches
================

``eco/rtl.patch`` and ``eco/tb.patch`` apply to a copy of the release sources, which ``make eco-sources`` writes to
``build/eco/src`` together with its own ``design.json``. The RTL change is listed below.

==================  ===============================================================================================
Unit                Change
==================  ===============================================================================================
Registers           Two flops ``inject_codeword_q`` on the clock of the existing injection field gate, reset to 0,
                    written from bits 13:12 and read back in ``ERR_INJECT``
Cache array         ``inject_codeword`` passed to every way slice beside ``inject_bit``
Way store           The injection mask is shifted to codeword ``inject_codeword``; a codeword beyond the word is
                    dropped, so that fill is written unchanged
==================  ===============================================================================================

The arm logic is unchanged, so the fill into macro ``MACRO`` clears ``SINGLE`` and ``DOUBLE`` whatever ``CODEWORD``
holds.

The testbench patch teaches the reference model the field and adds the ``ERR_INJECT`` cases to the end of the
``ecc`` run, which can also run them alone as ``ecc_inject``. Through ``ERR_INJECT`` alone, without the SRAM model
probes, they inject a single and a double error into every codeword of every macro and check the corrected
translation, ``ERR_INFO``, ``ERR_COUNT`` and the page walk after a double error, then codewords 2 and 3 of the
two-codeword macros and ``MACRO`` values 9 and 15. The register checks of ``ahb_mbist`` read the new field back.
Sign-off takes twelve testbench runs at most, so the cases join ``ecc`` rather than a run of their own.

3 Gate-level change
===================

The gate-level change is written out by ``flow/eco_function.tcl`` on release 1.0's routed database, rather than
taken from a synthesis of the patched RTL. Synthesis merges the BIST multiplexer, the codeword-0 injection and the
encoder outputs into complex gates ahead of each macro data pin, so a resynthesized netlist differs from the release
netlist across the whole write path, and copying its cones would replace far more cells than the change needs. The
written change leaves every start cell in place and adds the logic below. The equivalence proof against the patched
RTL then checks it.

============================  ====================================================================================
Logic                         Cells
============================  ====================================================================================
Write data capture            2 scan flops capturing ``ahb_hwdata`` bits 12 and 13 beside bit 8, with an input
                              buffer each; release 1.0 read neither bit, so synthesis left both out
Field registers               2 scan flops and 2 gates on their data inputs, stitched into the chain that holds
                              ``inject_macro_q``
Codeword 0                    The per-macro injection enable (macro selected and fill) is ANDed with
                              ``CODEWORD`` = 0 ahead of the existing codeword-0 mask logic, one gate a macro
Codewords 1 to 3              A decoder of ``BIT`` and ``DOUBLE`` to 64 mask bits, an enable per macro and
                              codeword, and an AND and an XOR at each data pin of those codewords
Read-back                     Bits 12 and 13 of the read data register ORed with the field under the
                              ``ERR_INJECT`` select
============================  ====================================================================================

The XORs act after the BIST multiplexer at the macro pin, so each codeword enable also carries ``NOT BIST_ACTIVE``.
There are 6 x 64 + 3 x 192 = 960 data pins in codewords 1 to 3. The edits add 2,119 cells: 960 XORs, 960 ANDs,
151 mask decoder cells, 22 enable, codeword select and arm cells, 9 codeword-0 gates, 4 flops, 2 input buffers,
2 field data gates and 9 read-back cells. The edit script prints this count from the release netlist.

4 Layout stage
==============

The stage starts from release 1.0's ``6_final.odb`` and runs in this order:

1. Fill is removed, and every start cell is locked in place.
2. The new cells are created and connected, and each is placed at the pins it joins, so legalization puts it in the
   nearest free sites.
3. Placement repair buffers and sizes the new nets only, since every start cell and net is kept from change.
4. The touched nets lose their wires and are routed again by incremental global and detailed routing, followed by
   the closing route of the release flow.
5. Timing repair runs on the touched nets only, and fill is laid again.

Release 1.0 misses capture-mode hold and removal where the fabric domain meets the core domain. The stage therefore
also loads the capture constraints, opens the nets of the endpoints that miss to repair, and delays them with new
cells, both after placement and after routing.

Ports, pin shapes and order, the outline and the power grid are not touched. The clock tree gains only the two
new flops, on the leaf net of the injection field gate.

5 Sign-off
==========

``signoff/rayne_tbu_eco.toml`` includes the locked limits unchanged. Its ``[frozen]`` table starts from release 1.0's
routed DEF and keeps the ports, pins, pin order, outline, placement and clock tree, with the four new flops
excepted from the clock tree. The netlist, logic, base layers and metal layers change by design. Its goals bound
``cells_moved`` and ``cells_removed`` at 0 and ``cells_added`` at 2,819: the 2,119 cells of the edits, a tenth of
that (212 cells) for the buffers and hold cells that repair adds on the new nets, and eight delay cells for each of
the 61 endpoints that miss capture hold or removal on release 1.0 (488 cells). ``nets_rerouted`` is a figure of the
frozen check and is recorded with the others. Fill is laid again but is not counted by the frozen check.
