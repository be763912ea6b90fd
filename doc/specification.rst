..
   ===========================================================================
   specification.rst
   Kankakee-LRP design specification
   ===========================================================================

===============================
Kankakee-LRP specification
===============================

Kankakee-LRP is the lidar range processor of an automotive lidar SoC. It
takes one column of a 32-row band per event, sums each pixel's 3x3
neighbourhood bin by bin, extracts range candidates, scores them against
the present and the prior frame by inter-frame smart accumulation, and
writes one point and one next prior-frame record per pixel. It is built on
ASAP7 in two speed grades, 1.0625 GHz (941 ps) and 1.125 GHz (888 ps) at
SS, 0.63 V, 100 C, for a fifteen-year automotive grade. The ports,
transfers and registers are given in the interface specification
(Kankakee-LRP interface specification). The algorithm follows equations
(2) to (4) of the reference paper on inter-frame smart accumulation
(I-SAT).

1 Levels and sizes
==================

The design has two levels. The partition is hardened once and placed four
times in the top, with no parameter override.

=========  ============  ==========================  =============  ======================
Level      Module        Instances                   Planned cells  Memories
=========  ============  ==========================  =============  ======================
Partition  ``lrp_part``  ``u_part0`` .. ``u_part3``  24,000 each    8 x ``fakeram_256x64``
Top        ``lrp_top``   1                           18,000 own     8 x ``fakeram_32x46``
=========  ============  ==========================  =============  ======================

Partition p owns rows 8p to 8p+7 (local rows 0 to 7). The sizing parameter
``CANDIDATES`` (``lrp_pkg``, accepted 3 to 6) sets the candidates per pixel:
the two strongest peaks and ``CANDIDATES - 2`` window maxima.

The partition's outline is sized by its floorplan utilization of 52%: the
area of the standard cells of the scan-inserted netlist at placement, taps
included, and of the memories, over the core area. The outline must be
fixed before the clock tree, hold and ECO cells are known, so those are not
counted. The routed utilization, with them, is reported beside it and is
not held to 52%. At RTL freeze this gives a partition die of 127.06 x
164.70 um and a top die of 564.41 x 203.31 um, which are the outline goals
of the sign-off (at most 21,000 and 115,000 um2).

2 Clocks and resets
===================

The clocks are given in the table below.

===========  ===============  =========  =============================
Clock        Period           Mode       Domain
===========  ===============  =========  =============================
``clk``      941 or 888 ps    ``func``   all processing, the registers
``reg_clk``  10 ns            ``func``   register-port handshake only
both         10 ns            ``shift``  scan shift
===========  ===============  =========  =============================

The two speed grades differ only in the ``clk`` period and in the top's
port budgets that follow it (Kankakee-LRP timing, section 3). They share
the function, the RTL, the testbench cases, the ageing derate, the
on-chip variation, the clock uncertainty, the transition limits and the
floorplan. Each level has one layout, which is signed off at both grades.
The grades are listed below at SS, 0.63 V, 100 C, with the events a second
at the workload's 1,086 cycles an event (section 4.2) and the power
assumed for each memory in power and drop, since the kit's memories have
no power views.

==========  ==========  ===============  ================  ==================  =================
Grade       ``clk``     Events a second  Event-cycle goal  ``fakeram_256x64``  ``fakeram_32x46``
==========  ==========  ===============  ================  ==================  =================
1.0625 GHz  941 ps      978,000          1,844             2.5 mW              0.8 mW
1.125 GHz   888 ps      1,036,000        1,953             2.65 mW             0.85 mW
==========  ==========  ===============  ================  ==================  =================

Each grade's event-cycle goal gives the densest scan mode's 576,000 events
a second. An event takes the same cycles at both grades, since both run
one RTL, so the RTL must hold every event on the bus within 1,844 cycles.
The frame-end pass is no event on the bus, and the rate holds over a frame
only from the least frame length of section 4.2.

``reg_clk`` is asynchronous to ``clk``. No flop has an asynchronous reset,
so every flop can be a scan flop. Control flops reset synchronously, and
data registers that are always written before they are read have no
reset. ``rst_n`` and ``reg_rst_n`` each pass a
two-stage reset synchronizer (``lrp_reset_sync``) in their own domain, and
each level registers its reset once more before fanning it out. The
partition's ``rst_n`` port is that registered reset of the top.

The register port crosses between the domains by a four-phase handshake.
The request level is synchronized into ``clk`` by ``lrp_sync``, the
register file in ``clk`` does the access and raises an acknowledge level,
which is synchronized back into ``reg_clk``. Address, write data and read
data are held steady by the handshake while they cross, so they need no
synchronizer.

3 Processing
============

All arithmetic below is exact integer arithmetic on the widths given. A
pixel is (r, c) for row r (0 to 31) and frame column c (0 to N-1).
Neighbours outside rows 0 to 31 or outside the frame's columns are never
admitted, never scored and give no window.

3.1 Admission and sums (partition)
----------------------------------

For pixel i and each of its 3x3 neighbours j (i included), j is admitted
when ``echo(j) >= ECHO_MIN`` and ``|amb(j) - amb(i)| <= AMB_TOL``, where
``amb`` and ``echo`` are the 24-bit totals of the event header. For each bin
b (0 to 1023)::

   S(b)  = sum of bin_j(b) over admitted j              (at most 2,295)
   level = floor(sum of amb(j) over admitted j / 1024)
   L(b)  = S(b) - level if S(b) > level, else 0

3.2 Peaks and candidates (partition)
------------------------------------

Bin b is a peak when ``L(b-1) < L(b) >= L(b+1)`` and ``L(b) >= PEAK_MIN``,
with L(-1) = L(1024) = 0. A peak is a candidate (valid, range b,
intensity L(b)). Each pixel keeps:

* candidate 0, the strongest peak, and candidate 1, the second strongest.
  Of equal intensities the lower bin ranks first.
* candidate 1 + w, for w = 1 to ``CANDIDATES - 2``, the strongest peak with
  ``lo_w <= b <= hi_w`` for the pixel's window w, the lower bin on a tie.

A candidate with no peak is invalid (all 23 bits 0). A window candidate may
equal one of the two peaks.

3.3 Windows (top)
-----------------

The window of a valid record with range D and motion dD is::

   ks(D)     = max(floor(D * KS_SLOPE / 256), KS_MIN)
   kp(D, dD) = ks(D) + floor(KP_SLOPE * |dD| / 4)
   centre    = D + dD
   lo        = centre - kp(D, dD)
   hi        = centre + kp(D, dD)

The window is invalid if hi < 0 or lo > 1023, and is otherwise clipped to
0 .. 1023. The window without motion takes centre D and half-width ks(D).
An invalid record gives an invalid window.

The windows of pixel (r, c) come from the prior records of column c. Let
``up`` be the record of (r-1, c) and ``down`` that of (r+1, c), invalid
outside the band. The more reliable of the two is the valid one with the
larger score code, ``up`` when both are valid with equal codes. The window
list is, in order: the window of the pixel's own record; the window of
the more reliable neighbour; the window of the other neighbour; the
pixel's own window without motion. Window w is entry w of the list, for
w = 1 to ``CANDIDATES - 2``. Entries keep their places when invalid.

3.4 Scores (top)
----------------

For a valid candidate a of pixel i, with range D_a and intensity I_a, and
``sq(x) = floor(x / 2)^2`` (the upper 11 bits of a 12-bit intensity)::

   sum_a = sum over the 3x3 neighbours j of i, i included, of
             sq(I_p) for each valid peak p of j's pair with |D_p - D_a| <= ks(D_a)
           + sq(I_j) x (2 if j's record is confirmed, else 1),
             if j's prior record is valid and its window holds D_a
         + sq(I_a), if a >= 2 and D_a differs from the range of each
             valid peak of i's own pair

The worst case is 37 x 1,147^2 = 48,677,533, under 2^26, so the 26-bit
accumulator never overflows. The chosen candidate is the valid candidate
with the largest sum, the lower index on a tie. A pixel with no valid
candidate gives an invalid point and an invalid next record.

3.5 Next record (top)
---------------------

The next record of a pixel with chosen candidate a has V = 1, D = D_a,
I = I_a and S = code(sum_a). If the pixel's own prior record is valid and
its window holds D_a, then C = 1 and dD = D_a - D_prior, limited to -128
.. 127. Otherwise C = 0 and dD = 0.

3.6 Score code
--------------

A score is kept as a 14-bit code with a 4-bit exponent e and a 10-bit
mantissa m, which keeps the order of the sums and is non-zero for every
non-zero sum::

   s < 2^10:               e = 0,      m = s
   2^p <= s < 2^(p+1),     e = p - 9,  m = floor(s / 2^(p-10)) mod 1024,  for p = 10 .. 24
   s >= 2^25:              code = 0x3FFF

Codes are exact below 2,048. A sum of 2^25 or more needs at least 26
near full-scale terms, and saturates.

4 Schedule
==========

4.1 Columns over events
-----------------------

Event e of a frame carries column e. Work on column m is spread over four
event periods.

======  ======================================  ============================================
Period  Partitions                              Top
======  ======================================  ============================================
e       store column e; sum, subtract and       score column e-3; read column e's prior
        track peaks of centre column e-1; hand  records into the ring slot that this scoring
        its candidates over at the end          frees; predict column e's windows into the
                                                next window sets; collect column e-1's
                                                candidates at the end
======  ======================================  ============================================

The top orders its steps by column, not by time:

* collect column c once the partitions hold its candidates and column
  c-2 has been scored.
* score column m once columns m-1, m and m+1 are collected and their
  records read (a column outside the frame needs neither).
* read the records of column c once the first beat of event c has
  reached the partitions and, from column 4 on, column c-3 has been
  scored. Columns 0 to 3 go into slots that hold no column of the frame.
* predict column c's windows once its records are read.
* admit event e (e >= 1) once column e-1's windows are loaded and column
  e-2 has been collected. Admit a frame's first event once the previous
  frame is written out.

The frame-end pass is event N of the frame, with no bus data and its
own column masked. The partitions complete column N-1 in it, and the top
then scores columns N-3, N-2 and N-1.

4.2 Throughput
--------------

Scoring sets the event period once it exceeds the bus. A column takes
32 x 9 x ``CANDIDATES`` + 1 cycles of scoring, one neighbour and candidate
a cycle. A pixel's own peak pair is read in the cycle in which the pixel
above it reads its last neighbour, the same row of the next column, and
row 0's pair takes a cycle of its own. Collecting the next column's
candidates takes about 45 cycles more. At 3 candidates that is 865 + 45
cycles, below the 1,030 beats of an event, so the bus and the gate's
first-beat handshake set the period: the workload run measures 1,086
cycles an event (run 024), within the bound of section 2.

At 6 candidates scoring sets the period, 1,775 cycles with no stalls. With
``PRIOR_EN`` high, the first event of a frame whose admission waits for a
read into a freed slot (event 4) takes 49 cycles more, 1,824 in all. That
read and the window prediction after it take 99 cycles from the end of a
column's scoring, against the 50 of the collection that admitted the event
before. Every event is held within the bound of section 2.

The frame's last event and its frame-end pass take longer than an event
period. A frame of N columns (N of 2 or more) takes N event periods P and
F cycles more, from its first beat to the first beat of the next frame,
which waits. It keeps the event-cycle goal G of section 2, and with it the
densest mode's 576,000 events a second, when N is at least F / (G - P).
The figures below, in cycles, were measured with no stalls and with
``PRIOR_EN`` low. The pass is counted from the first beat of the frame's
last event to its last output.

==========  ============  ===================  ===========  ===========  ===========
Candidates  Event period  Last event and pass  F            Least N at   Least N at
                                                            941 ps       888 ps
==========  ============  ===================  ===========  ===========  ===========
3           1,086         3,913                2,781        4            4
6           1,775         7,021                3,133        46           18
==========  ============  ===================  ===========  ===========  ===========

With ``PRIOR_EN`` high a frame takes the same cycles, so the least N is
the same. At 6 candidates event 4 takes 49 cycles more and the last event
and pass 49 fewer (6,972), and at 3 candidates nothing changes.

5 Partition
===========

5.1 Row SRAM
------------

Each row has one ``fakeram_256x64``. It holds the row's columns c-1 and c-2,
8 bins a word (bin 8w+k in bits 8k+7..8k), 128 words a column, in two
slots addressed by column parity (address bit 7). Over each 8 bin beats
it does one write (column c) and two reads (columns c-1 and c-2). Word w
of column c is written over column c-2's word w after that word has been
read. Bubbles pause the schedule, which counts beats, not cycles. The last
word of a column is written on beat 0 of the next event or frame-end pass.

5.2 Edge rows
-------------

Each partition sends its local row 0 west and its local row 7 east, 24
bits a beat: on beats 0 to 5 the row's header byte of column c in bits
7..0, and on bin beats the bins of columns c, c-1 and c-2 in bits 7..0,
15..8 and 23..16. Each edge bus is registered at both ends, and the
partition delays its own rows by the same two cycles. ``part_index`` tells
an instance whether it has a west (index > 0) and an east (index < 3)
neighbour.

5.3 Per-event settings
----------------------

The window sets, ``cfg_`` values and column flags travel down the pipeline
with an event's first beat, so the last bins of one event and the first of
the next each use their own. The next window set becomes the active set at
an event's first beat. Candidates are handed over once the last bin has
left the pipeline, rows 0 to 7 in order on ``cand_``. ``cand_valid`` rises
when an event's candidates are loaded, stays high until row 7 is taken and
is low at all other times, in reset too.

5.4 Ports
---------

The partition's ports are given in the table below. Every output comes
from a register and every input goes into one.

==================  ===  ==========  =======================================
Port                Dir  Width       Function
==================  ===  ==========  =======================================
``clk``, ``rst_n``  in   1           clock, synchronous reset from the top
``part_index``      in   2           instance index, 0 (west) to 3 (east)
``bin_valid``       in   1           beat valid
``bin_first``       in   1           beat 0 of an event or pass
``bin_cols``        in   3           with ``bin_first``: columns c, c-1, c-2
                                     are in the frame (bits 0, 1, 2)
``bin_data``        in   64          lanes of rows 8p .. 8p+7
``cfg_echo_min``    in   24          ECHO_MIN
``cfg_amb_tol``     in   24          AMB_TOL
``cfg_peak_min``    in   12          PEAK_MIN
``win_we``          in   1           write one row of the next window set
``win_row``         in   3           local row
``win_data``        in   21 x (C-2)  window w in bits 21w-1 .. 21(w-1)
``cand_valid``      out  1           candidates of one row valid
``cand_ready``      in   1           taken by the top
``cand_data``       out  23 x C      candidate a in bits 23a+22 .. 23a
``edge_w_out``      out  24          local row 0 to the west neighbour
``edge_e_out``      out  24          local row 7 to the east neighbour
``edge_w_in``       in   24          west neighbour's row 7
``edge_e_in``       in   24          east neighbour's row 0
``scan_en``         in   1           scan shift, clock gates on
``scan_in``         in   28          chain inputs
``scan_out``        out  28          chain outputs
==================  ===  ==========  =======================================

Every event that reaches the partitions has exactly 1,030 beats. The top
raises ``bin_first`` with ``bin_valid`` on beat 0, and the partition counts
the rest. A window is valid in bit 20, with lo in bits 19..10 and hi in
bits 9..0. A candidate is valid in bit 22, with the range in bits 21..12
and the intensity in bits 11..0.

6 Top
=====

6.1 Rings
---------

The top's eight ``fakeram_32x46`` hold four-column rings of peak pairs and
of prior records, one memory per ring slot, word r for row r. Column c
uses slot c mod 4 of each ring, with c a column count that runs on across
frames. A peak pair holds candidate 0 in bits 45..23 and candidate 1 in
bits 22..0. The window candidates of two columns are kept in registers.

6.2 Units
---------

Each unit is one module in one file.

=========  ====================  ===========================================================
Level      Unit                  Function
=========  ====================  ===========================================================
Top        ``lrp_ev_land``       landing flops at the pins, registered ``ev_ready``, beat
                                 count, framing checks, padding and frame-end pass beats,
                                 broadcast to the partitions
Top        ``lrp_gate``          column schedule: event admission, frame drain, framing
                                 recovery
Top        ``lrp_dmi``           DMA-in checks, clamping and record-ring writes
Top        ``lrp_predict``       windows into the partitions' next sets
Top        ``lrp_collect``       candidate collection, peak-pair ring writes, window-
                                 candidate buffer of two columns
Top        ``lrp_score``         neighbour sequencer, matching, squarers, 26-bit
                                 accumulator, best-candidate choice
Top        ``lrp_emit``          point and next-record formats, output buffers
Top        ``lrp_regs``          register file in ``clk``
Top        ``lrp_reg_if``        four-phase handshake in ``reg_clk``
Partition  ``lrp_part_in``       input registers, totals history of three columns,
                                 admission masks
Partition  ``lrp_row``           row SRAM schedule and the 24-bit neighbour bins of a row
Partition  ``lrp_nsum``          admitted 9-input sum and ambient subtraction, one a row
Partition  ``lrp_peaks``         local maxima, two strongest peaks, window maxima, one a row
Partition  ``lrp_cand_out``      candidate buffer and handshake to the top
Both       ``lrp_sram_256x64``,  wrappers of the kit's SRAMs, the ICG cell and the
           ``lrp_sram_32x46``,   synchronizers
           ``lrp_clock_gate``,
           ``lrp_sync``,
           ``lrp_reset_sync``
=========  ====================  ===========================================================

The window-candidate buffer, the SRAM staging words and the peak trackers
are clock-gated through ``lrp_clock_gate``. Each SRAM wrapper clocks its
memory through a gate of its own, enabled by the memory's ``ce``, so a
memory sees a clock edge only on the cycles on which it reads or writes.
``scan_en`` forces every clock gate on.

7 RTL freeze
============

The RTL was frozen at commit a627a8e, after the last changes that the
first whole pass of both levels asked for. A later RTL change needs a
reason from a sign-off report, a review finding, a failing test or a
recorded analysis, and is recorded in the runs. Four changes have been
made since. Commit ea8e412
arms the partition's window-set assertion only after its reset, as the
top's gate-level runs from random starts asked, and leaves the
synthesized netlist unchanged.

The second change is the fix of design review finding R14 (Kankakee-LRP
design review, section 2), where a frame that a framing error had cut
short left the next frame waiting for prior records that were never
written, and of findings R15 to R19, which the review of its first fix
raised. Every next-record beat carries a frame tag, the writing frame's
count since ``rst_n`` modulo 4, and the beats of a frame's last column
carry a frame-end flag. A frame reads the previous frame's tag and drops
older frames' beats. Its reads end at the frame-end flag, or at a waiting
beat of the next frame's records, which is left for that frame (interface
specification, sections 3.2 to 3.5). The change is confined to the top
(``lrp_dmi``, ``lrp_emit`` and ``lrp_top``), and the partition is
unchanged.

The third change recovers power (release 1.2). A memory's clock pin takes
2.86 mW on every edge, accessed or not, which was 114.6 mW of the block's
253.3 mW on the sustained workload (run 018). The SRAM wrappers
(``lrp_sram_256x64``, ``lrp_sram_32x46``) now clock the memory through
``lrp_clock_gate``, enabled by the memory's ``ce`` and forced on by
``scan_en``, which ``lrp_row`` and ``lrp_top`` connect. The memory reads
and writes on the same edges as before. On the cycles after an edge with
``ce`` low, its read port holds the last word read, where the memory's
model showed an undefined word. Registers and ports are unchanged.

Release 1.3 adds the 1.125 GHz speed grade (section 2) and changes no
RTL.

The fourth change (release 1.5) is confined to the top and mends what
tests on the RTL showed. A DMA-in column read ends after 65,536 cycles
without a beat (``lrp_dmi``), so a stream that lost a frame's last beats
cannot stop the block (interface specification, section 3.3). The
register port takes a request only while a ``clk`` copy of ``reg_rst_n``
is high, and its request fields hold while a request level stands
(``lrp_regs``, ``lrp_reg_if``), so no order of the resets gives an access
that was not requested. The DMA-in ready assertion allows for the cycles
before the reset acts. The record reads of columns 0 to 3 no longer wait
for scoring, and a pixel's own peak pair is read beside the last
neighbour of the pixel before (``lrp_gate``, ``lrp_score``), so every
event is held within 1,844 cycles at 6 candidates too (section 4.2).
