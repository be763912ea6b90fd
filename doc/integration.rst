..
   ===========================================================================
   integration.rst
   Datasheet of lrp_top for the chip that places it
   ===========================================================================

=================================
Kankakee-LRP integration notes
=================================

Kankakee-LRP is delivered as one hard macro, ``lrp_top``, of 564.41 x
203.31 um on ASAP7. It holds four instances of the hardened partition
``lrp_part`` and eight ``fakeram_32x46`` ring memories. Release 1.3 runs
``clk`` in two speed grades at SS, 0.63 V, 100 C: 1.0625 GHz (941 ps) and
1.125 GHz (888 ps). Each level has one layout, which the flow builds
against the constraints of the 1.125 GHz grade and which is signed off at
both grades (section 2). These notes describe release 1.3: both levels
were laid out in run 028, ``make signoff`` in a clean clone of commit
5d30e85. Figures taken from the views, the scan chains and the flow's
final reports are those of the run 028 layouts as ``make flow`` writes
them. Every figure below names the run that measured it, and where a
figure differs from release 1.2 the figure of run 024 is given beside it.
Ports, transfers and registers are given in the Kankakee-LRP interface
specification, which these notes point to by section and do not repeat.

Each level passed every check of a whole run of the sign-off command at
both grades in run 028: the partition all 28 of its checks in
configurations ``lrp_part`` and ``lrp_part_1125``, and the top all 29 in
``lrp_top`` and ``lrp_top_1125``. In the same clone all four configurations passed the
release bars (run 029), with figures equal to run 028's.

Release 1.3 changes the layouts, the timing views and the constraints. The
RTL, the bench cases, the ports and their function, the floorplan, the
pins, the outline, the blockages and the partition's port budgets are
those of release 1.2. The top's functional outside budgets are smaller at
the 1.125 GHz grade (section 5). The timing views changed with the new
layouts: the clock pin capacitance, the top's clock insertion and the
partition pins' latency differ from release 1.2 (section 4).

Release 1.2 (commit dc38bbf, runs 024 and 025) was signed off at the
1.0625 GHz grade alone. It took power out of the macro by clocking each SRAM through a
clock gate enabled by its own ``ce`` and forced on by ``scan_en``, with a
leaf buffer of the memory's own behind the gate, and release 1.3 keeps
this scheme (section 10). Its first hand-off, at commit 2ced260 from the
layouts of run 020, is withdrawn, because its memory gates drove the
memories' clock pins with up to 103 ps of transition at SS. Release 1.1
(commit 272c9f1, run 017) changed the layout only against release 1.0
(commit e19a068, runs 014 and 015).

1 Views and hand-off
====================

1.1 Views
---------

``make flow`` builds every view below from a clean checkout, in the
``final`` and ``views`` stages of each level. Paths are below
``build/<level>/``.

===========  ===========================================  ==========================================
View         lrp_part                                     lrp_top
===========  ===========================================  ==========================================
Layout       ``final/final.gds``                          ``final/final.gds``
Abstract     ``views/lrp_part.lef``                       ``views/lrp_top.lef``
Timing       ``views/lrp_part_{ss,tt,ff}.lib``            ``views/lrp_top_{ss,tt,ff}.lib``
Netlist      ``final/netlist.v``, ``views/lrp_part.v``    ``final/netlist.v``, ``views/lrp_top.v``
Parasitics   ``views/lrp_part.spef``                      ``views/lrp_top.spef``
Constraints  ``views/lrp_part_<mode>_<grade>.sdc``        ``views/lrp_top_<mode>_<grade>.sdc``
===========  ===========================================  ==========================================

The two netlists of a level are identical. Each Liberty view is
written in a session with its corner alone, from constraints without the
clock port's driving cell, so a view's clock-to-output times and clock
tree paths are its own corner's. The SPEF comes from the one set of
extraction rules that the kit gives, with the kit's via resistances, as
sign-off extracts, and serves every corner. Since release 1.4 the timing
views are written on that SPEF too (run 031). Each SDC
is a mode's source in ``constraints/`` as the timer reads it on the
routed netlist at one grade, in a session of its own with ``LRP_GRADE``
set to that grade. The mode is ``func`` or ``shift`` and the grade
``1062`` or ``1125``, so a level has four SDC views. The views folder
also holds the flow's clock tree report of each corner
(``views/clock_tree_{ss,tt,ff}.rpt``), from which section 4.2 is taken.
The GDS holds the memories as empty cells (section 12).

1.2 Hand-off set
----------------

``make handoff`` gathers the set below into ``build/handoff/``. It
depends on the flow's GDS and views and on the clock-layer check, so make
first rebuilds whatever is out of date, at the flow's four threads. It
does not run the sign-off command. It needs the report of a whole
sign-off run of each level at each grade, made by ``make signoff`` on the
same checkout in ``build/signoff/<configuration>/``.

==================================  ======  ======  ==================  =========================================
File                                Level   Grade   Stage               Content
==================================  ======  ======  ==================  =========================================
``<level>.gds``                     each    all     stream              layout, cells merged, memories empty
``<level>.lef``                     each    all     views               abstract
``<level>_{ss,tt,ff}.lib``          each    all     views               timing view of each corner
``<level>.v``                       each    all     final               final netlist
``<level>.spef``                    each    all     views               parasitics
``<level>_<mode>_<grade>.sdc``      each    each    views               SDC of each mode at each grade
``<level>_<grade>_signoff.json``    each    each    signoff             report of the whole sign-off run
``timing_setup.tcl``                all     all     source              margins, derates, drivers and loads
``clock_layers.rpt``                all     all     check-clock-layers  clock-trunk shapes below the trunk layers
``MANIFEST.csv``                    all                                 one row for each file above
==================================  ======  ======  ==================  =========================================

The manifest's columns are ``file``, ``level``, ``grade``, ``stage``,
``bytes``, ``sha256``, ``commit``, ``source`` and ``note``. The grade is
``1062`` or ``1125`` for the SDC views and the sign-off reports, and
``all`` for the files that serve both grades. The note gives each
sign-off report's configuration and verdict and each level's clock-layer
verdict. The target fails, and leaves no set, when any item is missing or
was not built from the checked-out commit. It holds every item to the
commit as follows:

* The checkout must have no modified tracked file other than
  ``runs/signoff.csv``, to which the runs of ``make signoff`` add their
  figures.
* Every stamp of both levels (``build/<level>/*/inputs.sha``) must list
  the commit's content for each source file, the present content for each
  built file, and the flow settings of this checkout, and each stage's
  output must be newer than its stamp.
* Each level needs exactly one sign-off report at each grade, from the
  configuration of that grade (``lrp_part`` and ``lrp_top`` at ``1062``,
  ``lrp_part_1125`` and ``lrp_top_1125`` at ``1125``), whose modes all
  set that grade. The report must be of a whole run, with the verdict
  PASS, or OPEN with each open item in the sign-off's pending list.
* A sign-off report records no commit, but it records the hash of every
  file that it read. Each of them must equal the commit's file, or the
  built file that the set holds, and the report must have read the
  level's netlist, DEF and GDS and, at the top, the partition's views.
* A level's reports at the two grades must have read the same layout
  files, the handed GDS among them, and the top's report at a grade must
  have judged the partition by the partition's report at that grade.
* A level whose clock-layer check fails must stand in the sign-off's
  pending list (section 12).

With ``HANDOFF_PARTIAL`` set, the target also takes runs made with
``--only``, for trials of the hand-off. The manifest then marks each such
report as a partial run, and the set is no release.

2 Speed grades
==============

The macro has two speed grades, named ``1062`` and ``1125`` in the
constraints and the hand-off. They share the layout and every view but
the SDC. They differ in the ``clk`` period and the top's functional
outside budgets, given below at SS, 0.63 V, 100 C, and in the limits that
scale with the clock rate (section 11.2). The budgets are in ps and count
as described in section 5.

==========  ====  =======  ========  ====================  ========  ===================================
Grade       Name  ``clk``  ``ev_*``  ``dmi_*``, ``dmo_*``  ``pt_*``  Sign-off configurations
==========  ====  =======  ========  ====================  ========  ===================================
1.0625 GHz  1062  941 ps   612       425                   375       ``lrp_part``, ``lrp_top``
1.125 GHz   1125  888 ps   578       402                   354       ``lrp_part_1125``, ``lrp_top_1125``
==========  ====  =======  ========  ====================  ========  ===================================

The register port (5,000 ps on ``reg_clk``), the scan ports, the resets
and the 10 ns clocks of the ``shift`` mode are the same at both grades.
The partition's port budgets are the same at both grades too, because
the top's share of each does not shrink with the period (Kankakee-LRP
timing, section 4).

The chip must time the macro with the SDC of its grade in each mode. The
hand-off SDC files are given below.

==========  ============================  =============================
Grade       ``func``                      ``shift``
==========  ============================  =============================
1.0625 GHz  ``lrp_top_func_1062.sdc``     ``lrp_top_shift_1062.sdc``
1.125 GHz   ``lrp_top_func_1125.sdc``     ``lrp_top_shift_1125.sdc``
==========  ============================  =============================

The partition's SDC files are named the same way and serve a flat
analysis of the macro. At the top, the two SDC files of a mode differ in
the ``clk`` period (``func`` only), in the outside budgets on ``ev_``,
``dmi_``, ``dmo_`` and ``pt_``, which keep their grade's values in
``shift`` too, and in the bound of one ``clk`` period on the register
port's crossings and on the resets. The partition's differ only in the
``clk`` period of ``func``.

The timing views, the abstract, the netlist and the parasitics carry no
period and no port budget, so one set serves both grades. The ``clk`` pin
of each timing view carries a minimum-period arc of the level's own
worst internal path, which at SS is 858.9 ps in the partition and
859.3 ps in the top (views of run 028), within both periods.

3 Outline and placement
=======================

3.1 Outline
-----------

The outline of the top, from its abstract in the run 028 views, is given
below. The outline and the pins are those of release 1.2.

==============================  ============================  ====================================
Quantity                        Value                         Source
==============================  ============================  ====================================
Die                             564.408 x 203.31 um           abstract, origin 0 0
Die area                        114,750 um2                   abstract of run 028 (goal 115,000)
Core                            562.25 x 201.15 um            Kankakee-LRP floorplans, section 2.1
Core margin                     1.08 um                       Kankakee-LRP floorplans, section 2.1
Partition die, four in a row    127.06 x 164.70 um            abstract of ``lrp_part``, run 028
Standard-cell area of the top   4,762 um2, 250 of it taps     final report and DEF, run 028
                                (run 024: 4,853 um2)
Routed utilization of the top   78.7%, partitions as macros   final report of run 028
                                (run 024: 78.8%)
==============================  ============================  ====================================

3.2 Pins
--------

Signal pins are 0.024 um wide and 0.192 um deep at the die edge, on M5
along the south and north edges and on M4 along the west and east
edges. The two clock pins are the roots of the top's trees and lie on its
trunk layers, 0.032 um wide, ``clk`` on M7 and ``reg_clk`` on M6
(Kankakee-LRP floorplans, section 2.5). The sides and spans below are
from the abstract in the run 028 views, in um from the die's lower left
corner.

=====  =====  ======================================================  ========================
Side   Layer  Ports                                                   Span
=====  =====  ======================================================  ========================
South  M7     ``clk``                                                 x = 282.19
South  M5     ``ev_data[64p+63:64p]``, under ``u_part<p>``            x = 17.8 to 501.4
South  M5     ``ev_valid``, ``ev_ready``, ``ev_last``, ``ev_sof``,    x = 254.1 to 310.3
              ``ev_eof``, ``scan_en``, between the lanes
South  M5     ``scan_in``, ``scan_out[111:0]``, under each partition  section 9
North  M5     ``dmi_*``                                               x = 142.1 to 253.2
North  M5     ``dmo_*``                                               x = 254.0 to 365.1
North  M5     ``pt_*``                                                x = 366.0 to 422.3
West   M4     ``reg_*`` other than ``reg_clk``, and ``rst_n``         y = 42.1 to 161.2
West   M6     ``reg_clk``, between ``reg_addr`` and ``reg_rdata``     y = 56.53
East   M4     ``scan_in``, ``scan_out[136:112]``                      y = 62.2 to 141.1
=====  =====  ======================================================  ========================

Lane r of ``ev_data`` carries row r, and rows 8p to 8p+7 belong to
partition p. The histogrammer outputs for those rows should be routed to
the pins under ``u_part<p>``.

3.3 Blockages
-------------

The abstract blocks the whole die on M1 to M9, so the chip places and
routes nothing over the macro.

=====================  ==================  ==================================================
Layers                 Extent              Reason
=====================  ==================  ==================================================
M1 to M7               whole die           the top's own routing, with the partitions on M2
                                           to M6
M8, M9                 whole die           the top's mesh, with the supply pins on M9
Vt implants            whole die           the cells' threshold implants, LVT, RVT and SLVT
=====================  ==================  ==================================================

The abstract carries no halo. The chip keeps its cells clear of the pins'
access on M4 to M7 and meets the kit's implant spacing at the die edge.

4 Clocks
========

4.1 Clock pins
--------------

The two clocks have no phase relation. Their pins and periods are given
below, with the pin capacitance of the run 028 views.

===========  =========  =============  =============  =========  =====================  =========================
Pin          Place      ``func`` 1062  ``func`` 1125  ``shift``  Capacitance SS/TT/FF   Clocks
===========  =========  =============  =============  =========  =====================  =========================
``clk``      south, M7  941 ps         888 ps         10,000 ps  3.42 / 3.58 / 3.84 fF  all processing, registers
``reg_clk``  west, M6   10,000 ps      10,000 ps      10,000 ps  7.02 / 7.18 / 7.44 fF  register handshake only
===========  =========  =============  =============  =========  =====================  =========================

The views of run 024 gave 2.54, 2.71 and 2.97 fF on ``clk`` and 5.95,
6.12 and 6.37 fF on ``reg_clk``. Sign-off drove every input, the clocks
included, by a ``BUFx4_ASAP7_75t_R``, and holds clock transitions to
60 ps. The chip's tree must drive each clock pin at least as sharply.

4.2 Insertion and latency
-------------------------

``clk`` runs from its pin to the top's 6,203 registers and memories and to
the four partition clock pins, and each partition's own tree reaches its
8,097 registers and memories. The insertion below is from a sharp edge
at the pin, each corner in a session of its own, as the flow's clock tree
reports of the run 028 views state it, in ps. The last row gives release
1.2 at SS. The Liberty views carry the same paths as minimum and maximum
clock tree path arcs over the pin's input transition.

======  ==========================  ==============  ==================  ================
Corner  ``clk`` to top registers,   ``clk`` to the  ``reg_clk`` to its  Source
        min, mean, max (skew)       partition pins  registers, mean
======  ==========================  ==============  ==================  ================
SS      379.4, 407.2, 454.9 (75.5)  178.7 to 189.7  110.8               views of run 028
TT      271.8, 290.1, 323.9 (52.1)  129.7 to 139.2  79.7                views of run 028
FF      215.9, 229.4, 256.1 (40.2)  104.2 to 112.8  63.8                views of run 028
SS      359.6, 390.7, 436.6 (77.0)  166.2 to 183.1  108.6               views of run 024
======  ==========================  ==============  ==================  ================

With the ``BUFx4_ASAP7_75t_R`` at the pin, sign-off measured a mean
latency of 427.3 ps at SS and a skew of 38.3 ps among the top's registers
on the layout of run 028, the same at both grades (run 024: 407.6 and
35.1 ps). The project's own flat clock report on the layouts of run 028,
with the kit's via resistances (Kankakee-LRP runs, run 030), gave at most
486.2 ps from the pin to any register of both levels and 75.3 ps of skew
across the levels. The port registers lie within 25.2 ps of their own
level's mean arrival (44 ps allowed at 888 ps). On the layouts of run
035 the same report reads a clock transition at SS of at most 57.7 ps
at the top (a leaf buffer's input) and 49.1 ps in the partitions (a
memory clock gate's input), against its 60 ps, and the sign-off
command's limit at the registers' clock pins at TT is met (37.4 ps
and 28.6 ps). The memories' clock pins
arrive later than the registers' (up to 454.9 ps at SS in the run 028
views), because each is clocked through its clock gate and a leaf buffer
of its own.

Every port budget of section 5 counts from the mean arrival of ``clk`` at
the macro's registers. The chip's tree must therefore treat the ``clk``
pin as a sink that is reached that mean insertion ahead of the chip's own
registers on these interfaces, 407.2 ps at SS from a sharp edge (run
028), and the skew that remains between the chip's interface registers
and that mean arrival is spent from the port budgets of the chip's grade.
``reg_clk`` needs no balancing beyond its 5,000 ps budgets.

5 Port budgets
==============

The budgets of the top are given below for each grade, in ps of the
chip's side, counted from the mean clock arrival at the macro's
registers. Each budget is both the maximum input delay and the maximum
output delay of its ports, and the minimum is 0 on every port. Every input lands
in a register and every output comes from one. The grades differ only on
the ``ev_``, ``dmi_``, ``dmo_`` and ``pt_`` ports.

==============================================  ===========  =======  =======  =========================
Ports                                           Clock        1062     1125     Mode
==============================================  ===========  =======  =======  =========================
``ev_*``                                        ``clk``      612      578      both
``dmi_*``, ``dmo_*``                            ``clk``      425      402      both
``pt_*``                                        ``clk``      375      354      both
``reg_*`` but the clock and reset               ``reg_clk``  5,000    5,000    both
``scan_en``, ``scan_in``, ``scan_out[135:0]``   ``clk``      100      100      ``func``, held static
``scan_en``, ``scan_in``, ``scan_out[135:0]``   ``clk``      5,000    5,000    ``shift``
``scan_in``, ``scan_out[136]``                  ``reg_clk``  5,000    5,000    both
``rst_n``, ``reg_rst_n`` (inputs)               own clock    0        0        asynchronous, section 6
==============================================  ===========  =======  =======  =========================

For an input, the chip's launching register, its clock-to-output time,
its wire and the lead of its clock over the macro's mean arrival must
fit in the input budget. For an output, the chip's wire, its capturing
register's setup and the lag of the macro's mean arrival behind the
chip's capturing clock must fit in the output budget. The chip's
shortest path on each port, less its own skew against the mean
arrival, must not be negative, since the minimum is 0. Every output was timed
into 10 fF and every input from a ``BUFx4_ASAP7_75t_R`` with 120 ps of
data transition at most. The derivation of the budgets is given in
Kankakee-LRP timing, section 3.

The chip's side of each interface must meet the protocol below.

================  =========================================================================
Interface         What the chip side must meet
================  =========================================================================
Event bus         Valid/ready transfers and the event format of the interface
                  specification, sections 1 (Ports) and 2 (Event bus). ``ev_ready`` can
                  drop inside an event, so the source must not rely on a ready pattern.
DMA in and out    Section 8 below. Back-pressure on ``dmo_`` stalls the scorer and then
                  the event bus, and nothing is dropped.
Points            32 points a column in order. Back-pressure on ``pt_`` stalls as above.
Register port     Section 7 below.
Scan              Section 9 below. ``scan_en`` low in functional mode.
================  =========================================================================

6 Resets
========

``rst_n`` and ``reg_rst_n`` are asynchronous at the pins and pass a
two-stage synchronizer in their own domain inside the macro, which then
registers each once more before it fans out. ``reg_rst_n`` also passes
one in ``clk``, and the register file takes no request while that copy
is low. No flop has an asynchronous
reset. The chip may assert and release either at any time, in any order,
and needs no sequence between them. Each must be held low for at least
four cycles of its own clock, with that clock running, and must be free
of glitches. Inside, each pin is bounded to its synchronizers by one
``clk`` period of the grade, 941 or 888 ps.

The table below gives what the chip must do after each reset alone. The
outcomes themselves are given in the interface specification, section 6
(Resets).

===================  ==============================================================
Reset                Chip action
===================  ==============================================================
``rst_n`` alone      Every ``clk`` register returns to its reset value, the
                     register file of the interface specification, section 5.2,
                     included, so the chip writes the settings again. A column on
                     ``pt_`` or ``dmo_`` may be cut short. The host restarts the
                     prior-record stream at column 0 of the next frame and never
                     offers the records of the cut frame (section 8).
``reg_rst_n`` alone  ``reg_ack`` drops, and an access in progress may or may not
                     have been done. The requester repeats it. Event, DMA and
                     point traffic goes on.
===================  ==============================================================

The reset behaviour is covered by the bench runs ``test=reset_clk`` and
``test=reset_reg``. Both passed in run 028 in the ``bench`` check of the
partition's sign-off at both grades, which runs the top-level testbench
with the four partitions inside at the grade's period, and at gate level
on the partition's final netlist.

7 Register handshake
====================

The register port is the four-phase handshake of the interface
specification, section 5.1 (Handshake), in ``reg_clk``. The requester
sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` before it raises
``reg_req`` and holds all four until it has seen ``reg_ack`` high. It
then lowers ``reg_req`` and starts no new request before ``reg_ack`` is
low. Inside, the request and acknowledge levels each pass a two-stage
synchronizer, and the held address and data cross under a bound of one
``clk`` period. The time that an access takes at the rated clocks is given
in the interface specification, section 5.1. Settings written in a frame
take effect at the next frame start (interface specification, section
5.2).

8 DMA contract
==============

The prior-record stream ``dmi_`` and the next-record stream ``dmo_``
share the beat format of the interface specification, section 3.2
(Stream format). Each beat carries its column index, a frame-start flag,
a frame-end flag and a frame tag (the writing frame's count since
``rst_n`` modulo 4) beside two records, and each column is 16 beats with
``tlast`` on the last. The host's part is given below.

==================================  ==============================================================
Case                                Host action
==================================  ==============================================================
Each frame                          Store the frame's ``dmo_`` beats as written, flags and tag
                                    included.
``CTRL.PRIOR_EN`` high              Offer the stored beats of the previous frame on ``dmi_``,
                                    unchanged and in order (interface, section 3.3). From the
                                    frame's first event beat until the last of them is offered,
                                    never leave ``dmi_tvalid`` low for 65,536 ``clk`` cycles in
                                    a row. The macro reads the previous frame's tag, one column
                                    read per column, waits on ``dmi_`` for each read, and checks
                                    every beat.
``CTRL.PRIOR_EN`` low               Offer nothing. Every prior record of the frame is invalid.
                                    Records offered all the same are dropped by the next frame
                                    that reads, as an older frame's (interface, section 3.4).
Frame cut by a framing error        Offer its records as written. Its last column carries the
                                    frame-end flag, so the next frame stops reading there and
                                    has invalid records for its later columns (interface,
                                    section 3.4, Frame tags and frame ends).
Records offered early               Allowed. A beat of the next frame's tag is not taken until
                                    that frame reads.
``rst_n``                           Withdraw any beat on ``dmi_`` while it is asserted, and
                                    never offer the records of the frame that it cut short.
                                    Records supplied for frame 0 after it carry tag 3, and may
                                    be those of a frame completed before it, with the tag set
                                    to 3 (interface, section 3.4).
Next records                        Take every column of every frame, whatever
                                    ``CTRL.PRIOR_EN`` is (interface, section 3.5). A column's
                                    records may lead or trail its points.
==================================  ==============================================================

Errors on ``dmi_`` set ``STATUS.DMI_ERR`` and make the affected records
invalid. A stream that lost or gained beats is back in step after its next
``tlast``, and one that lost or gained columns at the next frame. A read
that waits 65,536 cycles for a beat, as after a lost last ``tlast``, ends
the frame's reads with ``DMI_ERR``, so such a stream too is back in step
at the next frame. The bound is about 62 us at 1.0625 GHz, or 35 event
periods at the limit of 1,844 cycles.

9 Test mode
===========

``scan_en`` high shifts all 137 chains and forces every clock gate on.
Every flop is a mux-scan flop with ``SE`` on ``scan_en``, and no chain
ends on a synchronizer's first stage. Both clocks shift at 10 ns, the
period of the ``shift`` mode, with the scan ports on a budget of
5,000 ps. In functional mode ``scan_en`` must be low and every scan pin
static. The chains and their ports are given below, with the lengths of
the run 028 layouts, which equal those of run 024.

==========  ===========  ===========  =============  =========================  =========================
Bits        Chains       Clock        Flops a chain  ``scan_in`` pins           ``scan_out`` pins
==========  ===========  ===========  =============  =========================  =========================
27 .. 0     ``u_part0``  ``clk``      288 or 289     south, x = 85.6 to 114.2   south, x = 115.2 to 143.8
55 .. 28    ``u_part1``  ``clk``      288 or 289     south, x = 224.6 to 253.1  south, x = 254.2 to 282.8
83 .. 56    ``u_part2``  ``clk``      288 or 289     south, x = 363.5 to 392.1  south, x = 393.1 to 421.7
111 .. 84   ``u_part3``  ``clk``      288 or 289     south, x = 502.4 to 531.0  south, x = 532.0 to 560.7
135 .. 112  top, 24      ``clk``      258 or 259     east, y = 62.2 to 100.9    east, y = 102.4 to 141.1
136         top, 1       ``reg_clk``  73             east, with the above       east, with the above
==========  ===========  ===========  =============  =========================  =========================

The limit is 300 flops a chain. A chain on ``clk`` shifts through one
partition or through the top alone, and the ``reg_clk`` chain holds the
register interface. The memories are in no chain. In shift their clock
gates are forced on, so they are clocked on every shift edge.

The ``shift`` mode's setup slack at SS in run 028 is +4,690 ps in the
partition at both grades, and +410 ps at the top in ``lrp_top`` and
+357 ps in ``lrp_top_1125`` (run 024: +4,690 and +434 ps). The top's
binds on ``rst_n`` into its synchronizer, whose bound of one ``clk``
period follows the grade. The project's scan-shift run passed all 28 chains of
the partition on the layouts of run 028.

10 Power
========

The macro has one supply pair, ``VDD`` and ``VSS`` at 0.63 V at SS. Their
pins are the M9 straps of the top's mesh, given below from the abstract
of the run 028 views.

=====  =====  ======  =====  ============  =======================================
Net    Layer  Width   Count  Pitch         Place
=====  =====  ======  =====  ============  =======================================
VDD    M9     1.6 um  52     10.8 um       upright, x = 10.68 to 561.48, y = 1.071
                                           to 202.239
VSS    M9     1.6 um  52     10.8 um       upright, x = 5.28 to 556.08, same span
=====  =====  ======  =====  ============  =======================================

The static drop budget is 2% of each rail from the M9 pins to any cell,
shared between the levels as below. The partition's drop is taken from
its own M6 pins. The power is that of the sustained workload at TT, run
at the period of the configuration's grade (941 or 888 ps), and the drop
follows from it.

=============  =====  ========  =================  ==================================  ====
Level          Grade  IR share  Drop, VDD and VSS  Power at the workload, TT           Run
=============  =====  ========  =================  ==================================  ====
``lrp_part``   1062   0.8%      0.64%, 0.68%       36.6 mW                             028
``lrp_part``   1125   0.8%      0.68%, 0.72%       38.7 mW                             028
``lrp_part``   1062   0.8%      0.50%, 0.60%       36.9 mW                             024
``lrp_top``    1062   1.2%      0.58%, 0.57%       168.6 mW, of which the top's own    028
                                                   cells and memories 22.3 mW
``lrp_top``    1125   1.2%      0.61%, 0.60%       178.3 mW, of which the top's own    028
                                                   cells and memories 23.5 mW
``lrp_top``    1062   1.2%      0.53%, 0.66%       169.9 mW, of which the top's own    024
                                                   cells and memories 22.3 mW
=============  =====  ========  =================  ==================================  ====

The workload takes the same cycles at both grades, so at 888 ps it runs
in 888/941 of the time. The partition's energy for the workload is about
the same at both grades (1,139.2 and 1,138.4 nJ, run 028), and its power is
higher at 1.125 GHz by about the ratio of the clock rates. The memories'
power assumed in sign-off is scaled the same way (section 11.2). At the
top each partition counts with the power of its own run at the same
grade.

Release 1.1 drew 52.9 mW a partition and 253.3 mW in all (run 017). The
saving since is the memories' clock pins, which toggle only on the
cycles with ``ce`` high: 30% of the cycles in a partition and 15% to 17%
at the top on the workload. A workload that accesses the memories more
often draws more, up to release 1.1's figure when every cycle accesses
them.

Sign-off fed every M9 strap along its whole length, which no real grid
does. The chip's grid must land on all 104 straps, and the chip's own
drop analysis, with the power above and the real feeds, must keep the
macro within 2% a rail. The chip's drop up to the pins is outside that
budget. The power figures are estimates (section 12).

11 Sign-off conditions
======================

11.1 Corners and derates
------------------------

Each mode, ``func`` and ``shift``, was timed at each corner below in a
session of its own, in each of the four configurations. Both grades take
the same derates. Setup is judged at SS with maximum RC and hold at FF
with minimum RC and at SS.

======  =======  ======  ==========  ===========  =========  ==========  ===========  ============
Corner  Voltage  Temp.   Cells late  Cells early  Nets late  Nets early  SRAMs late   SRAMs early
======  =======  ======  ==========  ===========  =========  ==========  ===========  ============
SS      0.63 V   100 C   1.113       0.95         1.05       0.95        1.166        0.90
TT      0.70 V   25 C    1.05        0.95         1.05       0.95        1.10         0.90
FF      0.77 V   0 C     1.05        0.95         1.05       0.95        1.10         0.90
======  =======  ======  ==========  ===========  =========  ==========  ===========  ============

The late cell derate at SS holds 5% of variation and 6% of ageing over
the fifteen-year grade. The derivation is given in Kankakee-LRP timing,
section 2.

11.2 Limits
-----------

The limits that both levels were signed off against are given below.
Where a limit depends on the grade, the first value is that of the
1.0625 GHz configurations (``lrp_part``, ``lrp_top``) and the second that
of the 1.125 GHz configurations (``lrp_part_1125``, ``lrp_top_1125``).
The top's outside budgets are given in section 5.

=========================================  =========================  =========================
Limit                                      ``lrp_part``               ``lrp_top``
=========================================  =========================  =========================
``clk`` period, ``func``                   941 ps / 888 ps            941 ps / 888 ps
``reg_clk`` period, ``func``                                          10 ns
Every clock, ``shift``                     10 ns                      10 ns
Uncertainty, setup and hold                28 ps, 10 ps               28 ps, 10 ps
Transition, data and clock                 120 ps, 60 ps              120 ps, 60 ps
Input driver, output load                  ``BUFx4_ASAP7_75t_R``,     ``BUFx4_ASAP7_75t_R``,
                                           10 fF                      10 fF
Static drop a rail                         0.8%                       1.2%
Power assumed a memory                     2.5 mW / 2.65 mW           0.8 mW / 0.85 mW
                                           (``fakeram_256x64``)       (``fakeram_32x46``)
Top routing layer, top supply layer        M6, M6                     M7, M9
Die area                                   21,000 um2                 115,000 um2
Event period at the workload                                          at most 1,844 / 1,953
                                                                      cycles
=========================================  =========================  =========================

11.3 Results
------------

Both levels passed every check of the sign-off command at both grades in
run 028, the partition 28 checks in each configuration and the top 29.
All four configurations then passed the release bars in run 029, the
partition with 29 checks and the top with 30.

The partition's figures are given below for both configurations of run
028, with those of release 1.2 (run 024) beside them.

=================================  ======================  ==========================  ======================
Figure                             ``lrp_part``, run 028   ``lrp_part_1125``, run 028  ``lrp_part``, run 024
=================================  ======================  ==========================  ======================
Setup slack, ``func``, SS          +61.0 ps                +8.0 ps                     +21.4 ps
Hold slack, ``func``, FF           +10.3 ps                +10.3 ps                    +16.7 ps
Hold slack, ``func``, SS           +42.8 ps                +42.8 ps                    +47.0 ps
Setup slack, ``shift``, SS         +4,690 ps               +4,690 ps                   +4,690 ps
Clock skew                         42.3 ps                 42.3 ps                     42.4 ps
Port registers about the mean      22.3 ps                 22.3 ps                     20.5 ps
Clock slew at registers, TT        39.3 ps                 39.3 ps                     39.5 ps
Data slew, worst                   77.1 ps                 77.1 ps                     84.9 ps
Event period at the workload       1,086 cycles            1,086 cycles                1,086 cycles
Power at the workload, TT          36.6 mW                 38.7 mW                     36.9 mW
DRC (kit deck), router             0, 0                    0, 0                        0, 0
DRC windows checked                45 of 221               45 of 221                   45 of 221
Mutants caught, all and control    29 of 30, 20 of 20      29 of 30, 20 of 20          29 of 30, 20 of 20
=================================  ======================  ==========================  ======================

The top's figures are given in the same way below.

=================================  ======================  ==========================  ======================
Figure                             ``lrp_top``, run 028    ``lrp_top_1125``, run 028   ``lrp_top``, run 024
=================================  ======================  ==========================  ======================
Setup slack, ``func``, SS          +25.6 ps                +6.6 ps                     +6.7 ps
Hold slack, ``func``, FF           +5.8 ps                 +5.8 ps                     +15.7 ps
Hold slack, ``func``, SS           +20.6 ps                +20.6 ps                    +35.1 ps
Setup slack, ``shift``, SS         +410 ps                 +357 ps                     +434 ps
Clock skew                         38.3 ps                 38.3 ps                     35.1 ps
Port registers about the mean      21.2 ps                 21.2 ps                     11.5 ps
Clock slew at registers, TT        27.3 ps                 27.3 ps                     29.5 ps
Data slew, worst                   92.0 ps                 92.0 ps                     90.4 ps
Event period at the workload       1,086 cycles            1,086 cycles                1,086 cycles
Power at the workload, TT          168.6 mW                178.3 mW                    169.9 mW
DRC (kit deck), router             0, 0                    0, 0                        0, 0
DRC windows checked                240 of 1,197            240 of 1,197                240 of 1,197
Mutants caught, all and control    29 of 30, 19 of 20      29 of 30, 19 of 20          29 of 30, 19 of 20
=================================  ======================  ==========================  ======================

At SS the top's setup binds on the event bus at both grades
(``ev_data[42]`` into its landing register), and its hold at FF on the
same bus (``ev_data[134]``). Both are port paths whose budget counts from
the mean clock arrival. The top's minimum-period item on the partitions'
clock pins, which the partition's timing view sets, keeps +82.1 ps at
941 ps and +29.1 ps at 888 ps at SS. Hold at FF is lower than in release
1.2 at both levels, because the flow now repairs hold at FF with that
corner's own derates (Kankakee-LRP runs, run 027).

Flat timing across the levels, a check of the project's own, passed on
the layouts of run 028 at both grades. It reads the top's constraints as
the top's sign-off resolves them, with each partition a macro, and the
kit's cut resistances (Kankakee-LRP runs, run 030). The worst slacks are
given below in ps, with the top's own sign-off of run 028 beside them.

================================  ===========  ===========  ===========  ===========
Session                           1062, flat   1062, top    1125, flat   1125, top
================================  ===========  ===========  ===========  ===========
Setup, ``func``, SS               +25.6        +25.6        +6.6         +6.6
Hold, ``func``, SS                +20.6        +20.6        +20.6        +20.6
Hold, ``func``, FF                +5.8         +5.8         +5.8         +5.8
Setup, ``shift``, SS              +409.6       +409.6       +356.6       +356.6
Hold, ``shift``, SS               +20.6        +20.6        +20.6        +20.6
Hold, ``shift``, FF               +5.8         +5.8         +5.8         +5.8
================================  ===========  ===========  ===========  ===========

The two readings agree to 0.1 ps, so no path through a partition is
worse flat than the top reads it with the partition's views. The flat
figures of run 028 (hold +4.6 ps in ``func`` and +1.4 ps in ``shift``
at SS, setup +52.8 ps at 941 ps) came from the check's own inputs: its
reference register for the event bus lay inside a partition, and its
extraction took every via at 0 ohm.

The project's clock report passed at both grades on the same layouts
(section 4.2). Its clock-trunk layer report counts every clock net above
the leaf buffers, 119 trunk nets in the partition and 112 at the top
(Kankakee-LRP floorplans, sections 1.5 and 2.5). Neither level has a
shape below its trunk layers outside pin access.

12 Estimates and open items
===========================

The figures above rest on the estimates and leave the open items below.

================================  ======================================================  ===================================
Item                              Reason                                                  Source
================================  ======================================================  ===================================
SRAM views typical only           The kit's ``fakeram_256x64`` and ``fakeram_32x46``      Kankakee-LRP timing, section 2
                                  have one typical Liberty view each. They are timed at
                                  every corner from it, with 10% of derate in place of
                                  5% (1.166 late at SS).
SRAM power assumed                2.5 mW a ``fakeram_256x64`` and 0.8 mW a                sign-off limits
                                  ``fakeram_32x46`` at 1.0625 GHz, and 2.65 and 0.85 mW
                                  at 1.125 GHz, stand in for the power that the typical
                                  views lack, so power and drop are estimates.
SRAMs without layout              The kit gives no layout for these memories, so the GDS  layout flow, stream step
                                  holds them as empty cells. The chip must merge the
                                  memories' real layout and run DRC and LVS over them.
DRC on drawn windows              The sign-off's ``drc`` runs the kit's deck only on the  section 11.3
                                  windows that the command draws over the die. The
                                  chip's full DRC covers the rest of the macro.
Drop with ideal feeds             Sign-off fed every M9 strap along its whole length.     section 10
                                  The drop at the chip's real feeds has not been
                                  computed.
One extraction for all corners    The kit gives one set of extraction rules, so the SPEF  views of run 028
                                  and every timing view share one RC.
Surviving mutants                 Top draws 4 and 101 and partition draw 0 survive the    run 011, section 5, and
                                  mutant check. Each was traced through the RTL, and no   run 013, section 4
                                  output at the level's ports can differ. Partition 2's
                                  candidate valid is already high whenever the top
                                  asks it for rows, and the other two only add enables
                                  to clock gates that load the same values.
Held beat over ``rst_n``          A beat that the host holds on ``dmi_`` over ``rst_n``   Kankakee-LRP design review, R20
                                  is read by frame 1 after the reset, with
                                  ``DMI_ERR``. The macro does not guard against it. The
                                  host must withdraw its beats while ``rst_n`` is
                                  asserted and start a new stream after it (section 8).
No halo in the abstract           No halo was derived for the macro. Pin access from      abstract of run 028
                                  outside the die is the chip's to check.
Clock transition off registers    The sign-off command holds the 60 ps clock limit at     run 024; clock report of run 035
                                  the registers' clock pins at TT, and judged the
                                  memories' gated clock nets as data (120 ps). The
                                  project's clock report stands in at SS: it holds
                                  every pin of the clock nets to 60 ps there, and
                                  reads at most 57.7 ps on run 035's layouts. It
                                  does not run at TT or FF, where transitions are
                                  shorter.
Memory power by access            The memories' power follows their access rate. On the   section 10
                                  workload a row memory is accessed on 30% of the
                                  cycles and a ring memory on 15% to 17%.
Event-bus margins                 The top's worst setup at SS at 888 ps (+6.6 ps) and     section 11.3, final report of
                                  its worst hold at FF (+5.8 ps) are both on ``ev_data``  run 028
                                  into the landing registers. The flow's own estimates
                                  of its worst setup and hold read +10.0 and +9.9 ps.
                                  The chip's paths on ``ev_`` get no margin from the
                                  macro beyond the budgets of section 5.
================================  ======================================================  ===================================

The partition's routed utilization is 57.5% against the 52% at which it
is placed (final report of run 028, 57.7% in run 024). The
specification holds only the placement figure, since clock tree, hold and
ECO cells come after the outline is fixed.
