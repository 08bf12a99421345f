==============================================================
r27 Release 1.4: credit input, model writer and hold trials
==============================================================

1 Model writer
==============

The views check of release 1.3 failed on the setup of ``tcu_req_credit`` at SS (model 105.0 ps, netlist 116.5 ps).
The netlist's worst path from that input runs A to CON (33.8 ps) and CON to SN (26.5 ps) through one ``FAx1``, then
through ``hold11649`` (``HB3xp67``, 79.1 ps in both). Timed again with every full adder's CON-to-SN arc disabled, the
netlist gives 105.03 ps, the model's figure, through the direct A-to-SN arc (43.9 ps). The model writer therefore
leaves out arcs between two outputs of a cell. The case of one full adder (``make model-writer-case``,
``tools/logs/model_writer_case.log``) gives a model 6.3 to 8.2 ps short of its netlist at input slews of 0 to 80 ps.
On release 1.3's routed netlist, the views check's new listing of ports moved by such arcs finds ``tcu_req_credit``
alone among 777 ports, by 11.5 ps at SS, and fails, as it must.

The fix registers the credit pulse at the port (commit 8c4d70f), with the count taken as counter plus register, so
the block sends in the same cycles. On the first layout of that RTL (DEF md5 4a9bd4b5) the views check passed with
0 faults, ``tcu_req_credit`` setup at SS -25.1 ps in the netlist and -25.2 ps in the model, and no port moved by the
arcs between outputs. The LEF abstract equals release 1.3's.

2 Hold trials at 1,000 ps
=========================

Each trial is the routed repair stage on one routed database of the new RTL, counted by the closure report on a
slack-only sign-off run at 1,000 ps.

======  ==========================================  ==========  ==========  ==========
Trial   Routed repair                               Hold cells  Worst 100   Setup, SS
======  ==========================================  ==========  ==========  ==========
n1      ``HB2xp67`` allowed in every round          1,594       58          +13.9 ps
A       release 1.3's stage (``HB2xp67`` barred)    1,351       44          +12.5 ps
B       ``HB2xp67`` in the port round alone         1,353       43          +12.5 ps
C       as A, hold guard 60 ps                      1,374       49          +10.7 ps
D       as A, hold guard 30 ps                      1,332       57          +14.6 ps
======  ==========================================  ==========  ==========  ==========

No trial meets the bound of 1,253 cells or the bound of none of the 100 worst endpoints. The worst endpoints carry
``HB3xp67`` cells of 78 to 88 ps on the branch of ``u_ar_output.data`` that the port round repairs, and the synthesis
of the new RTL (44,500 cells) left 41 endpoints that the guard kept from repair in the first round. The flow keeps
release 1.3's stage (trial A). At 850 MHz the first layout gave +189.9 ps of setup at SS and +14.2 ps of hold at FF.

3 Not done
==========

No whole sign-off run of the new RTL was made, and release 1.4 is not recorded. The testbench cases of the
injection edges (interface, section 6.2.1) and the closure report's new parts were in progress and did not land.
