Sign-off trial on an unrouted layout
====================================

Before the routed database existed, the fill, final and GDS steps and the
sign-off configuration were tried on the first global route's database
(RTL before the reset on ``m_axis_tlast``), with filler cells but without
detailed routing. The layout and logic checks that need no extraction ran
on it.

The first fill stopped at once, because the setup repair had placed SLVT
cells and only LVT fillers were named::

    [ERROR DPL-0050] No fillers found for SLVTN.

The fill now takes the FILLER and FILLERxp5 cells of both flavours.

The first crossing check listed 503 crossings without an entry, and the
structure check one unread input::

    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]
    fail unlisted/func: 503 crossings with no [[crossing]] entry: compute_reset (clk) to u_fabric.u_reset.u_creset_sync.stage1 (hclk), ...

The configuration now has a reset entry for ``rst_n`` in functional mode,
one synchronizer entry for the eight toggles, acknowledges and reset
states, and one qualified entry for the staged commit and swap words and
the held snapshot, which is the structure that the fabric section
describes. An entry for ``rst_n`` in scan shift failed as matching nothing,
because the check does not search a mode that only shifts the chains, so
it was taken out. ``htrans[0]`` is listed as unread, since the slave serves
SEQ and NONSEQ alike.

================  ==========  ==========================================
Check             Result      Note
================  ==========  ==========================================
structure         pass        one listed unread input
crossings         pass        5 of 5 items
placement         pass
grid              pass        supply sources on the M9 straps
macros            pass        11 of 11 items
drc               pass        89 of 442 windows, 26,190 markers in 11
                              stock rules, none beyond them
power, ir         not run     no routed net to extract
timing checks     not run     no routed net to extract
================  ==========  ==========================================

The DRC result covers the cells, fill, pins and power grid, including the
V6 and V8 cut pitches, but no signal wiring. The streamed GDS carries its
pins on datatype 251 with labels on datatype 2, which the deck and the
layout trace read as they are, so no layer copy was added.
