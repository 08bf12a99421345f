===========================================
r04 Crossings and structure after placement
===========================================

1 Run
=====

The sign-off crossings and structure checks were run on the placed DEF of run r02 (RTL 3ea32b7), through a copy
of the sign-off configuration in ``build/`` whose layout file names that DEF. Both checks read the netlist as
placed, so they judge the scan flops and the port buffers too.

2 Result
========

The crossing entries for the register handshake synchronizers, the qualified access and reply words, the fabric
reset and the static test controls all passed. Three items failed.

====================  =======================================================================================
Item                  Finding
====================  =======================================================================================
``reset/rst_core_n``  The raw core reset reaches 2,670 pins that are not synchronizer flops, among them clock
                      gate enables and the valid bits of the caches. It enters the logic through
                      ``port_rst_n`` in ``rayne_tbu``, which gates the handshake outputs and also feeds the
                      link as its asynchronous reset.
``other/rst_core_n``  The entry for the resets in shift mode matched nothing, because the crossing search
                      does not read shift mode.
``unread_input``      26 inputs are read by nothing, among them ``ahb_htrans[0]`` and ``ahb_hwdata[15:12]``.
====================  =======================================================================================

3 Action
========

The shift-mode reset entry was removed from the configuration. The reset path and the unread inputs belong to
the RTL. Either the internal terms must take the ungated handshake signals, so that the raw reset reaches only
the synchronizers and the output gates, or the reset needs a scheme whose reason covers the forced outputs. The
unread inputs need an ``[[allow]]`` entry with their reason, or a reader.

4 Not checked
=============

Only these two checks were run. The file ``crossings/crossings.tsv`` in the check's folder lists every crossing
that was found.
