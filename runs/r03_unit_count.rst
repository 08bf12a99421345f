=========================================
r03 Cell count by unit and micro-TLB size
=========================================

1 Run
=====

``make count`` on the RTL of commit 3ea32b7. Synthesis keeps every module but optimises across their borders,
and then groups the cells into the modules, so its total equals that of the flat synthesis. Cells that cannot
be given to one module stay in the top level. The same count was repeated on copies of the RTL with
``UTLB_ENTRIES`` set to 8 and to 32 in the package.

2 Units
=======

The table gives the standard cells of each instance under the top at ``UTLB_ENTRIES`` = 16. Macros are not
counted as cells.

==================  ======  ======
Unit                Cells   Flops
==================  ======  ======
``u_caches``        18,529  2,602
``u_utlb``          5,402   2,324
``u_pipeline``      3,136   693
``u_ar_queue``      2,141   1,489
``u_fill_writer``   2,043   522
``u_aw_queue``      1,822   1,425
``u_miss_queue``    1,525   992
``u_link``          1,000   605
``u_inval_engine``  629     219
``u_ar_output``     561     91
``u_aw_output``     547     91
``u_regs``          395     111
``u_ahb``           233     107
``u_mbist``         158     42
other units         33      9
top level           6,322   0
Total               44,476  11,322
==================  ======  ======

3 Micro-TLB size
================

The count grows by about 500 cells for each micro-TLB entry between 8 and 16 entries, and by about 540 between 16
and 32. Placement of the 16-entry design (run r02) added 4,415 cells, about 10%, in port buffers and repair.

============  ======  ======  ======================  ============  ============
UTLB_ENTRIES  Cells   Flops   Area with macros (um2)  u_utlb cells  Placed cells
============  ======  ======  ======================  ============  ============
8             40,439  10,161  19,142.2                2,682         not placed
16            44,476  11,322  19,837.7                5,402         48,891 (r02)
32            53,115  13,643  21,192.6                10,923        not placed
============  ======  ======  ======================  ============  ============

At 540 cells an entry, 26 entries give about 50,000 synthesized cells, and 18 entries about 50,000 placed cells
before the clock tree and hold repair add theirs.

4 Choice
========

``UTLB_ENTRIES`` stays at 16. The three counts of the design read differently against the planned 50,000
instances, as the table shows for 16 entries and the roughly 540 cells that each entry adds.

========================================================  ===========  ======================
Count                                                     At 16        Entries nearest 50,000
========================================================  ===========  ======================
Synthesized cells (r03)                                   44,476       26
Placed cells after repair, before the clock tree (r02)    48,891       18
Routed cells without taps and fill (sign-off, r07)        58,485       8 (the least allowed)
========================================================  ===========  ======================

The plan's budget of 50,000 includes 6,700 synthesis and repair buffers, so it is read here against the placed
count, for which 16 and 18 entries lie within 1,100 cells of the target and 16 is the planned value. The clock
tree and the hold repair of the routed layout add about 9,600 cells beyond that, mostly 1,700 hold buffers from the
ECO stage. Throughput does not depend on the entry count, because a main-TLB hit also completes one translation a
cycle; the hit-rate run gives 100 at 16 entries.
