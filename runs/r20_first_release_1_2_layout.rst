==================================================================
r20 Release 1.2: first whole sign-off run of the folded RTL's layout
==================================================================

1 Run
=====

``make signoff`` was run from 10:31 to 11:55 at commit 495d223, on the layout of the folded RTL before the area
recovery (48,839 synthesized cells) with the flow of commit 11fe4f0: the tree with one padding stage and the buffer
behind the root gate taken out, the fabric root delay, the restitch by leaf, port buffers sized for hold and hold
repaired once on the routed layout to 8 ps. The layout's DEF is not kept, because its RTL was replaced by that of the
area recovery. The run was stopped during the SDC read-back, once the sign-off run had ended, so the read-back and the
closure and power reports were not run on this layout.

2 Results
=========

Sign-off ended ``SIGNOFF FAIL rayne_tbu (not signed off): 28 passed; failed: rebuilt, goals, record``. Every check
of the layout passed, capture included, and the failures were those below.

===========================  ================================================================================
Check                        Failure
===========================  ================================================================================
goals                        ``synth_cells`` 48,830 (at most 47,424); hold at FF +0.46 ps in ``func``, ``shift``
                             and capture (at least +5 ps)
rebuilt                      the committed views were release 1.0's
record                       the figures of release 1.0 stood in ``runs/signoff.csv``
===========================  ================================================================================

The project checks passed but ``check-cells``, whose utilization at the floorplan read 52.68% against the 51% to
52% of the rule. The figures against release 1.1 (r17) are below.

==================================  =============  =============
Figure                              r17            r20
==================================  =============  =============
Placed cells                        63,370         55,798
Hold cells, every stage             10,427         865
Setup at SS, ``func``               +64.7 ps       +79.9 ps
Hold at FF, every mode              +0.4 ps        +0.5 ps
Capture hold at SS                  +41.0 ps       +16.5 ps
``clk_core`` skew (sign-off)        47.9 ps        48.8 ps
``clk_fabric`` mean arrival at SS   101.3 ps       263.9 ps
``clk_core`` mean arrival at SS     274.9 ps       271.7 ps
Cell power at full load             7.140 mW       7.019 mW
Utilisation after routing           56.7%          54.9%
Wire length                         624,542 um     621,190 um
==================================  =============  =============

3 Diagnosis
===========

The worst hold paths at FF in every mode were the chain heads: ``scan_in[6]`` into ``u_aw_queue.older_q[4][3]``
at +0.5 ps, ``scan_in[5]`` and ``scan_in[4]`` at +4.6 and +7.7 ps, and one register path,
``u_caches.g_tlb_way[5]...expected_q`` into ``g_tlb_way[4]...read_data[97]``, at +1.9 ps. The routed repair had left
all of them at 8 ps or more on the layout tool's extraction. The restitch puts the latest leaf of each chain at its
head, and the ``scan_in`` budgets hang on the register nearest the mean arrival, which the layout tool and sign-off
pick differently. The register path reads 6 ps lower on sign-off's extraction. The routed repair therefore takes 11
ps on register paths, 10 ps on scan inputs and 20 ps on paths from the input ports (commit of r21), and the area
recovery of the RTL and the synthesis settings answer the cell goal and the utilization check.
