=====================================================================
r35 and r36 Hand-off figures of the layout of commit d7cd422
=====================================================================

These two runs give the figures of the integration notes that r34 did not print: sign-off's timing tables of the
committed layout, and release 1.4's views rebuilt beside it so that the model moves could be traced. No RTL,
constraint, flow setting, limit or committed view changed.

1 Runs
======

r35
  ``signoff run signoff/rayne_tbu.toml --only slack -j 4 --out /var/cache/rayne/r35/850`` and the same with
  ``signoff/rayne_tbu_1000.toml`` into ``r35/1000``, side by side, in the checkout of commit 0aab5b1, whose build
  holds the layout of DEF md5 dca9749a, the layout that r34 rebuilt from a fresh clone of d7cd422. Each slack check
  passed 63 of 63 items in 454 s. The figures equal r34's: setup at SS +214.76 ps (850 MHz) and +38.76 ps
  (1.0 GHz), hold +9.22 ps.

r36
  ``make views`` in a fresh clone of commit 2f1f39a (release 1.4). It built the layout from synthesis with DEF md5
  479d5f01, release 1.4's, and its five timing models and LEF abstract are byte-equal to those committed at 2f1f39a.
  Its netlist and SPEF views served the traces of section 3.

2 Figures
=========

The integration notes take these figures from r34's log and from the r35 tables:

* Clock latency (section 4.2), from the closure report of r34, which compares each mean with sign-off's own report:

  ===========  ======  =============  ==========  ==========  ==========
  Clock        Corner  Mean midway    Earliest    Latest      Skew
  ===========  ======  =============  ==========  ==========  ==========
  clk_core     SS      222.6          226.2       261.3       35.2
  clk_core     TT      171.1          171.4       202.2       30.8
  clk_core     FF      144.1          142.8       171.7       28.9
  clk_fabric   SS      225.2          237.8       242.2       4.4
  clk_fabric   TT      167.8          177.1       180.2       3.0
  clk_fabric   FF      134.6          141.1       145.0       3.8
  ===========  ======  =============  ==========  ==========  ==========

* Macro pins (section 8), the worst slack over every macro of each pin kind in r35's ``func`` tables, in ps:

  ==================  ==========  ==========
  Figure              850 MHz     1.0 GHz
  ==================  ==========  ==========
  wd_in setup, SS     +242.4      +66.4
  ce_in setup, SS     +298.7      +122.7
  addr_in setup, SS   +407.5      +231.5
  wd_in hold, FF      +38.3       +38.3
  addr_in hold, FF    +20.1       +20.1
  ==================  ==========  ==========

* Capture (section 6.1), the worst of each check in r35's ``capture`` tables at 850 MHz, in ps: setup +6,768.1,
  +6,966.8 and +7,076.0 at SS, TT and FF (output setup), hold +40.1, +22.3 and +9.2, recovery +7,649.0, +7,744.8 and
  +7,794.6, removal +110.1, +66.3 and +44.6.

* Scan chains, views check, SDC read-back, IR drop and power (sections 1.3, 5 and 6), from r34's log as printed by
  the project checks and reports.

3 Model moves and their causes
==============================

``scripts/compare_models.py --tolerance 10`` was run on each of release 1.4's five models (``views/`` of 2f1f39a)
against the committed one: 1,139 of 2,283 figures moved at SS, 1,063 at TT, 957 at FF, and 1,137 and 956 of 2,279 in
the shift models at SS and FF. The same script at a tolerance of 0 gave the capacitance moves below 10 fF.

The input loads were read from the routed databases of the layout tool, one probe for each stage database: 71 of the
73 ``tcu_rsp_data`` inputs that present more than 2 fF drive a hold cell first, 10 to 41 um from the pin, and none of
those 71 cells exists before the routed repair stage (``5_2_route.odb``); ``tcu_rsp_data[10]`` and ``[66]`` drive a
setup rebuffer 59 and 60 um away, present before the routed repair.

The worst path behind one or two ports of each group was traced with the open timer, OpenSTA, on the netlist and SPEF
views of both layouts at SS, with the model constraints of the views check and every traced port budget at zero.
A sample, in ps of data arrival at the end of the path (latest) and of hold requirement less arrival (hold):

=====================  ======  ============  ============  ==============================================
Port                   Check   Release 1.4   d7cd422       Path of the layout of d7cd422
=====================  ======  ============  ============  ==============================================
``s_axi_aruser[2]``    hold    26.4          109.7         HB1xp67 alone, where release 1.4 had an HB3xp67
                                                           and an HB1xp67
``tcu_rsp_data[108]``  hold    118.1         53.8          HB4xp67, BUFx4f, BUFx3, where release 1.4 had an
                                                           HB3xp67 and a BUFx3
``tcu_req_credit``     latest  127.7         82.6          BUFx3 and an LVT AND2 into ``u_link.credit_q``
``rst_core_n``         latest  242.3         318.9         Port buffer HB4xp67, where release 1.4 had an
                                                           HB2xp67
``tcu_req_valid``      latest  530.9         437.6         From ``u_port_reset.stage2_q`` through an OR2 and
                                                           an AOI21
``tcu_link_up``        latest  551.6         465.3         The same synchronizer, OR2, AOI21 and two
                                                           inverters
=====================  ======  ============  ============  ==============================================

The traces and the wire-length probes were one-off scripts in the run folder and are not part of the project; their
results stand in the integration notes, section 12.3, where each cause names the path it rests on. Causes marked
"placement" were not traced.
