..
   ===========================================================================
   001-first-synthesis.rst
   First synthesis counts and the choice of CANDIDATES
   ===========================================================================

=============================================
Run 001: first synthesis and CANDIDATES
=============================================

The first synthesis of the full RTL (commit 2901c15) was repeated with
``CANDIDATES`` at each accepted value by the ``cell-counts`` target, which
maps each level at SS from a run-time copy of the package. Memories and
partition instances are not counted.

The counts are given in the table below.

==========  ========  =======  ==============  ============
CANDIDATES  lrp_part  lrp_top  4 x part + top  From 114,000
==========  ========  =======  ==============  ============
3           27,098    16,527   124,919         +10,919
4           29,236    20,076   137,020         +23,020
5           31,617    23,477   149,945         +35,945
6           33,689    27,082   161,838         +47,838
==========  ========  =======  ==============  ============

Three candidates per pixel come nearest the planned 114,000, so
``CANDIDATES`` was set to 3 (commit 1ef5364). Every value is over the
plan, because the partition holds 6,800 flops against the 5,600 planned:
the totals history of ten rows and three columns, the active and next
window sets and the candidate buffer are fixed by the specification. At
3 candidates the bench's workload run gives ``FIGURE event_cycles 1086``
against the goal of at most 1,844.
