..
   ===========================================================================
   interface.rst
   Ports, transfers, registers and resets of lrp_top
   ===========================================================================

=====================================
Kankakee-LRP interface specification
=====================================

Kankakee-LRP takes one column of a 32-row lidar band per event on a 256-bit
event bus, reads the prior frame's records from one AXI4-Stream, and writes
one point per pixel to a second stream and the next frame's records to a
third. A four-phase register port in its own clock domain sets the
processing thresholds. This document gives what is seen at the ports and in
the registers. The processing itself is given in the specification
(Kankakee-LRP specification, section 3).

1 Ports
=======

The top-level ports of ``lrp_top`` are listed in the table below. Every
port but the clocks, the resets and the scan ports is synchronous to the
clock named in its row.

==============  ===  =====  ===========  ========================================
Port            Dir  Width  Clock        Function
==============  ===  =====  ===========  ========================================
``clk``         in   1                   core clock, 1.0625 GHz
``rst_n``       in   1                   reset of the ``clk`` domain, low
``reg_clk``     in   1                   register clock, 100 MHz
``reg_rst_n``   in   1                   reset of the ``reg_clk`` domain, low
``ev_valid``    in   1      ``clk``      event beat valid
``ev_ready``    out  1      ``clk``      event beat accepted
``ev_data``     in   256    ``clk``      one byte per row, row r in bits 8r+7..8r
``ev_last``     in   1      ``clk``      last beat of an event
``ev_sof``      in   1      ``clk``      first beat of a frame
``ev_eof``      in   1      ``clk``      last beat of a frame
``dmi_tvalid``  in   1      ``clk``      prior-record stream valid
``dmi_tready``  out  1      ``clk``      prior-record stream ready
``dmi_tdata``   in   128    ``clk``      two prior-frame records a beat
``dmi_tlast``   in   1      ``clk``      last beat of a column
``dmo_tvalid``  out  1      ``clk``      next-record stream valid
``dmo_tready``  in   1      ``clk``      next-record stream ready
``dmo_tdata``   out  128    ``clk``      two next-frame records a beat
``dmo_tlast``   out  1      ``clk``      last beat of a column
``pt_tvalid``   out  1      ``clk``      point stream valid
``pt_tready``   in   1      ``clk``      point stream ready
``pt_tdata``    out  64     ``clk``      one point a beat
``pt_tlast``    out  1      ``clk``      last point of a column
``reg_req``     in   1      ``reg_clk``  access request
``reg_ack``     out  1      ``reg_clk``  access done
``reg_we``      in   1      ``reg_clk``  write when high, read when low
``reg_addr``    in   8      ``reg_clk``  byte address
``reg_wdata``   in   32     ``reg_clk``  write data
``reg_rdata``   out  32     ``reg_clk``  read data, valid with ``reg_ack``
``scan_en``     in   1                   scan shift enable
``scan_in``     in   137                 scan chain inputs
``scan_out``    out  137                 scan chain outputs
==============  ===  =====  ===========  ========================================

A transfer on a valid/ready pair takes place on a rising clock edge at
which both are high. A source holds its data, ``ev_last``, ``ev_sof``,
``ev_eof`` and ``tlast`` steady from the cycle in which it raises valid until
that transfer, and does not lower valid before it. The block follows the
same rule on its outputs, except in reset (section 6). While ``rst_n`` is
asserted, the event source may lower ``ev_valid`` without a transfer.

2 Event bus
===========

2.1 Event format
----------------

An event is one column of 1,030 beats. Lane r (``ev_data[8r+7:8r]``) always
carries row r. Every total covers the 1,024 bins of its row and is sent
low byte first.

=========  ================================================
Beat       Lane r carries
=========  ================================================
0, 1, 2    ambient total of row r, bits 7..0, 15..8, 23..16
3, 4, 5    echo total of row r, bits 7..0, 15..8, 23..16
6 .. 1029  bin 0 .. 1023 of row r, unsigned 8-bit count
=========  ================================================

``ev_last`` is high on beat 1029 and on no other beat. ``ev_sof`` is high
on beat 0 of a frame's first event. ``ev_eof`` is high together with
``ev_last`` on a frame's last event, and is read only on a beat that ends
an event. The block numbers the columns of a frame from 0, from the event
that carries ``ev_sof``. A frame has at least one column, and column indices
are taken modulo 1,024.

2.2 Flow control
----------------

``ev_ready`` comes from a register. It is low in reset, before the first beat
of every event until the block can take that event (it has loaded the
windows that the event needs and has room for its candidates), and after
the 1,030th beat of an event. Within an event it may also drop for other
reasons, and a source must not depend on a fixed ready pattern. Bubbles
(``ev_valid`` low) inside an event are allowed anywhere and cost only their
own cycles.

The block may look at a waiting beat before it raises ``ev_ready`` for it, so
``ev_ready`` rises at the earliest two cycles after ``ev_valid`` first shows
an event's first beat. A frame's first event is taken only after the
previous frame has been completely scored and written out (its frame-end
pass, section 2.3), except for a held beat with ``ev_sof`` (section 2.4).

2.3 Frame end
-------------

The beat that carries ``ev_last`` and ``ev_eof`` ends a frame of N columns.
The block then runs a frame-end pass without bus data, which completes
column N-1, and scores and writes out the frame's remaining columns. All
32 x N points and 32 x N next records of the frame are written out without
any further event. After ``ev_eof`` the block takes no beat during the
pass, so the next frame's first beat waits until the frame has been written
out. After a framing error it takes and discards beats during the pass,
and takes and holds a beat with ``ev_sof`` (section 2.4).

2.4 Framing errors
------------------

The cases below are framing errors. Each sets ``STATUS.FRAME_ERR`` and
ends the frame in progress as ``ev_eof`` does. Beats that follow are taken
and discarded up to the next beat with ``ev_sof``, which starts a new
frame. The same discarding applies after ``rst_n`` and whenever no frame is
in progress, and sets no error.

=====================================  ===============================================
Case                                   Outcome
=====================================  ===============================================
``ev_last`` on beat k < 1029           The event counts as a column with beats k+1 to
                                       1029 read as 0, and it is the frame's last.
No ``ev_last`` on beat 1029            Beats 0 to 1029 count as a column, which is the
                                       frame's last. The beats after beat 1029 are
                                       discarded.
``ev_sof`` on beat k > 0 of an event   The event counts as a column with beats k to
                                       1029 read as 0, and it is the frame's last.
                                       The beat with ``ev_sof`` starts the next frame.
``ev_sof`` on beat 0 of an event that  The frame ends with the previous event, as if
is not a frame's first                 that event had carried ``ev_eof``. The beat
                                       with ``ev_sof`` starts the next frame.
=====================================  ===============================================

A beat with ``ev_sof`` always starts a frame when it is taken while no frame
is in progress, even if it also carries ``ev_last`` (a one-beat event,
which is then a short event of that frame). A beat with ``ev_sof`` that the
block took while it was still ending a frame is held, and starts the next
frame once the previous one has been written out. Because ``ev_ready``
comes from a register, the block takes at most the one beat after a held
beat, and holds it too.

3 Prior records and next records
================================

3.1 Record format
-----------------

Prior-frame records and next records share the format below.

========  =====  ==============================================
Bits      Field  Meaning
========  =====  ==============================================
45        V      record valid
44        C      confirmed: the range matched the record before
43 .. 34  D      range, bin index 0 .. 1023
33 .. 26  dD     motion, signed, bins per frame
25 .. 14  I      intensity, 0 .. 2295
13 .. 0   S      score code (specification, section 3.6)
========  =====  ==============================================

3.2 Stream format
-----------------

Both DMA streams carry one column of 32 records as 16 beats, in column
order. The fields of a beat are given below. ``tlast`` is high on beat 15.
All other bits are 0 on ``dmo_tdata`` and are ignored on ``dmi_tdata``.

==========  ====================================================
Bits        Field
==========  ====================================================
109 .. 64   record of row 2k + 1 on beat k
59 .. 58    frame tag: the writing frame's count modulo 4
57          frame-end flag: high on every beat of the frame's last column
56          frame-start flag: high exactly when the column index is 0
55 .. 46    column index
45 .. 0     record of row 2k on beat k
==========  ====================================================

Frames are counted from 0, the first frame after ``rst_n``. A frame's last
column is column N-1 of a frame of N columns, also where a framing error
ended the frame (section 2.4). A frame of one column carries both flags.

3.3 DMA in
----------

For a frame with ``CTRL.PRIOR_EN`` high, the host offers on ``dmi_`` the
records that the block wrote on ``dmo_`` for the previous frame, as they
were written. From the frame's first event beat until it has offered them,
the host never leaves ``dmi_tvalid`` low for 65,536 ``clk`` cycles in a
row. Frame f reads the records tagged (f - 1) modulo 4, so
records that a host supplies for frame 0 are tagged 3. With
``CTRL.PRIOR_EN`` low for the frame, the block reads nothing from
``dmi_`` and every prior record of the frame is invalid. With it high, the
block makes one column read per column of the frame, in column order,
until the frame's records end (section 3.4). A column read takes beats of
the frame's tag up to and including the first beat with ``tlast``, and
checks every beat it takes.

==============================================  ========================================
Seen on a beat of the read of column c          Outcome
==============================================  ========================================
column index c, frame-start flag as above,      The beat's two records are taken. An
``tlast`` exactly on the 16th beat              intensity above 2,295 is taken as 2,295.
column index or frame-start flag wrong          ``STATUS.DMI_ERR`` is set, and all 32
                                                records of column c are invalid.
``tlast`` before the 16th beat                  As above; the read ends with that beat.
no ``tlast`` on the 16th beat                   As above; the read goes on up to and
                                                including the next beat with ``tlast``.
no beat for 65,536 cycles in a row              As above; the read ends, and so do the
(``dmi_tvalid`` low)                            frame's reads (section 3.4).
==============================================  ========================================

``DMI_ERR`` is set when the read that found the error ends, at its beat
with ``tlast``, at the beat of the next frame that ends the frame's reads
(section 3.4) or at its 65,536th cycle without a beat.

So a stream that lost or gained beats is back in step after its next
``tlast``, and one that lost the last ``tlast`` of a frame's records at
the next frame. From column 4 on, the block reads a column's records after
it has scored the column three before it, so the read of column c can wait
for the point and next-record streams. A frame with ``CTRL.PRIOR_EN`` high
waits on ``dmi_`` for each of its column reads, and the event bus waits
with it.

3.4 Frame tags and frame ends
-----------------------------

A framing error can end a frame early (section 2.4), so the records on
``dmi_`` can cover fewer or more columns than the frame that reads them,
and the host may offer a frame's records early. The frame tag and the
frame-end flag keep the reads of each frame to its own records. With E the
tag that a frame reads, each beat offered during a column read is handled
as below.

============================================  ==============================================
Beat                                          Outcome
============================================  ==============================================
Tag E                                         Taken by the read as in section 3.3.
Tag E - 1 or E - 2, modulo 4 (an older        Taken and discarded, with no error.
frame's records)
Tag E + 1, modulo 4 (the next frame's         Not taken, and left for the next frame. The
records)                                      frame's reads end. If the read in progress has
                                              taken beats of tag E, it sets ``DMI_ERR`` and
                                              its column is invalid. The records of the
                                              columns not read are invalid, with no
                                              ``DMI_ERR`` for them.
============================================  ==============================================

A read that ends on a beat with the frame-end flag, or after 65,536 cycles
with no beat (section 3.3), ends the frame's reads too, and the records of
the columns after it are invalid, with no ``DMI_ERR`` for them. So a frame
after a shortened frame is not held up,
a frame that reads fewer columns than were offered leaves the rest to be
discarded by the next frame that reads, and a stream that is one column
ahead or behind sets ``DMI_ERR`` for that frame and is back in step at the
next one. Frames with ``CTRL.PRIOR_EN`` low read and discard nothing, and
count like any other frame.

The block looks at the tag of a waiting beat before it raises
``dmi_tready`` for it, so a beat of the next frame waits on ``dmi_`` with
``dmi_tready`` low. ``dmi_tready`` rises at the earliest two cycles after
``dmi_tvalid`` first shows a beat.

Records left over stay on ``dmi_`` through frames with ``CTRL.PRIOR_EN``
low, and the tag repeats every four frames. The next frame that reads
discards them if it comes one or two frames after the frame that left
them. Three frames after, they carry tag E + 1, so that frame reads no
record and sets no ``DMI_ERR``, and the frame after it takes them as its
own. Four frames after, they carry tag E and the frame takes them as its
own. A frame that takes them sets ``DMI_ERR``, because they start past
column 0, and the next frame is back in step.

While ``rst_n`` is asserted, the host withdraws any beat on ``dmi_``, as
an AXI4-Stream source does in reset, and after the reset it starts a new
stream. The records that the block wrote for a frame that ``rst_n`` cut
short may end without ``tlast`` and without the frame-end flag, and the
host must not offer them, nor go on with the beats that it offered before
the reset. Records that the host supplies for frame 0 carry tag 3
(section 3.3). They may be the stored records of a frame that was completed
before the reset, with the tag set to 3.

3.5 DMA out
-----------

The block writes the next records of every column of every frame, in
column order, 16 beats a column, whatever ``CTRL.PRIOR_EN`` is. The beats
of each frame's last column carry the frame-end flag. An invalid next
record has all 46 bits at 0. A column's records may lead or trail its
points by any number of beats.

4 Points
========

The block writes 32 points per column, rows 0 to 31 in order, with
``pt_tlast`` on row 31. Columns come in order.

========  ======  ============================================
Bits      Field   Meaning
========  ======  ============================================
63 .. 55          0
54        V       point valid: the pixel had a valid candidate
53 .. 51  A       index of the chosen candidate
50 .. 37  S       score code of the chosen candidate
36 .. 25  I       intensity of the chosen candidate
24 .. 15  D       range of the chosen candidate, bin index
14 .. 5   column  column index within the frame
4 .. 0    row     row 0 .. 31
========  ======  ============================================

An invalid point has V, A, S, I and D at 0, with its row and column set.

5 Register port
===============

5.1 Handshake
-------------

The register port is a four-phase handshake, synchronous to ``reg_clk``.
The requester sets ``reg_we``, ``reg_addr`` and ``reg_wdata``, then raises
``reg_req`` and holds all four until it sees ``reg_ack`` high. The block
raises ``reg_ack`` once the access is done, with the read data on
``reg_rdata`` (0 for a write). The requester then lowers ``reg_req``, and the
block lowers ``reg_ack``. A new request may start once ``reg_ack`` is low.
At the rated clocks (``reg_clk`` at 100 MHz, ``clk`` at either grade) an
access takes 5 ``reg_clk`` cycles, 50 ns, from ``reg_req`` rising to
``reg_ack`` rising, because it crosses to the ``clk`` domain and back.
An access requested within three ``reg_clk`` cycles after ``reg_rst_n``
rises waits for the reset to end (section 6) and takes at most 8 cycles.

5.2 Registers
-------------

Addresses are byte addresses of 32-bit registers. Addresses that are not
listed read 0 and ignore writes. Bits that are not listed read 0.

=======  =========  ======  ==========  ================================================
Address  Name       Access  Reset       Fields
=======  =========  ======  ==========  ================================================
0x00     ID         R       0x4C525031  block identifier
0x04     CTRL       RW      0x00000000  [0] PRIOR_EN: read prior records from ``dmi_``
0x08     ECHO_MIN   RW      0x00000100  [23:0] least echo total of an admitted neighbour
0x0C     AMB_TOL    RW      0x00002000  [23:0] largest ambient-total difference admitted
0x10     PEAK_MIN   RW      0x00000010  [11:0] least intensity of a peak
0x14     RANGE_CFG  RW      0x00020203  [5:0] KS_SLOPE, [13:8] KS_MIN, [19:16] KP_SLOPE
0x18     STATUS     R/W1C   0x00000000  [0] FRAME_ERR, [1] DMI_ERR, [8] FRAME_ACTIVE (R)
=======  =========  ======  ==========  ================================================

A read returns the register as it stands in one ``clk`` cycle between
``reg_req`` rising and ``reg_ack`` rising, so a settings register reads the
last value written. The processing uses a copy of CTRL, ECHO_MIN, AMB_TOL,
PEAK_MIN and RANGE_CFG that is taken when a frame's first beat is taken or,
for a held beat (section 2.4), once the previous frame has been written
out. A write therefore takes effect at the next frame start and never
inside a frame. FRAME_ERR and DMI_ERR are sticky and are cleared by writing
1 to them. If an error is set in the same cycle as a clearing write, the
error stays set. FRAME_ACTIVE is high from a frame's first beat until its
last point and record have been written out. It rises 4 ``clk`` cycles
after the frame's first beat is taken, or for a held beat 5 cycles after
FRAME_ACTIVE fell at the end of the previous frame. It falls 1 ``clk``
cycle after the last of the frame's points and records is taken.

6 Resets
========

The two resets are asynchronous at the pins and are synchronized inside
the block, so each takes effect, and ends, within four cycles of its own
clock. While a domain is in reset, its inputs accept nothing:
``ev_ready`` and ``dmi_tready`` stay low in ``clk`` reset, and ``reg_ack`` stays
low in ``reg_clk`` reset.

===================  =======================================================
Reset                Outcome
===================  =======================================================
``rst_n`` alone      Every ``clk`` register returns to its reset value,
                     the registers of section 5.2 included. ``pt_tvalid``
                     and ``dmo_tvalid`` drop at once, so a column may be cut
                     short. The block then discards event beats up to the
                     next ``ev_sof``, and counts frames from 0 again
                     (sections 3.2 and 3.4). The records of the frame
                     that the reset cut short carry no frame-end flag.
                     An access already requested on the register port
                     is done after the reset ends, on the reset register
                     values.
``reg_rst_n`` alone  ``reg_ack`` drops. An access in progress may or may
                     not have been done. Event, DMA and point traffic
                     goes on unchanged.
===================  =======================================================

The first beat of any stream or access offered in the first cycle after a
reset ends is taken once the block is ready, and not lost.

7 Order where requests meet
===========================

Wherever two requests meet on one resource, the outcome is fixed as below,
so no outcome depends on timing.

==============================================  ==============================================
Requests                                        Outcome
==============================================  ==============================================
Register write while a frame is in progress     Takes effect at the next frame start.
DMA-in write and the scorer on the record ring  From column 4 on, column c is written only
                                                after the column three before it has been
                                                scored, into the slot that scoring has
                                                freed. Columns 0 to 3 go into slots that
                                                hold no column of the frame.
Back-pressure on ``pt_`` or ``dmo_``            The scorer stops, and the next event waits at
                                                ``ev_ready``. Nothing is dropped or reordered.
Next event while the frame-end pass runs        It waits at ``ev_ready`` until the frame has
                                                been written out.
Clearing write and a new error together         The error stays set.
==============================================  ==============================================

8 Scan
======

``scan_en`` high selects scan shift on every chain and forces every clock
gate on. ``scan_in[111:0]`` and ``scan_out[111:0]`` are the partitions' chains,
28 for each of ``u_part0`` to ``u_part3`` in that order, ``scan_in[135:112]`` the
top's ``clk`` chains and ``scan_in[136]`` its ``reg_clk`` chain. No chain holds
more than 300 flops. In functional mode ``scan_en`` is low.
