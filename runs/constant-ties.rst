Constants behind buffers
========================

The first run to reach global routing on the frozen RTL ended with 653 pins
over the 320 ps slew limit of the Liberty files, all of them on the slot
words between the write buffer and the buffer banks::

    Pin                                    Limit    Slew   Slack
    u_back/u_buffer/_08827_/A1            320.00 1759.72 -1439.72 (VIOLATED)
    u_back/u_buffer/_09602_/A             320.00 1496.75 -1176.75 (VIOLATED)
    u_back/u_write_buffer/_1947_/Y        320.00  714.61 -394.61 (VIOLATED)

Each such net was a bit of ``slot_word`` that the write buffer holds at zero.
Synthesis had mapped every constant of a module to one shared tie cell
(``hilomap -singleton``), and ``insbuf`` then put a BUFx2 between that tie and
each output port bit. In the parent, the BUFx2 drove the eight bank-side
gates of its bit, spread over 140 um (``slot_word[349]``: 107.5 fF of wire).
The repair step's table ended with none remaining, because the nets carry
constants, so no stage mended them. The synthesised netlist held 235 such
buffers.

Synthesis now gives every constant bit its own tie cell and cleans the
netlist before ``insbuf``, so a constant port is driven by its tie directly,
and the placement step's ``repair_tie_fanout`` gives each load a tie beside
it. ``insbuf`` is left with the 83 buffers where one port passes another
through. The scan-out ports had relied on the buffer behind their tie, so
the chain stitch now moves each port from its tie onto the chain's last
register, and the port buffer is added after it.

The two runs below share the RTL and every setting but these. Placement is
at SS with ideal clocks, later stages with propagated clocks. Cell area
excludes the macros.

=======================  ==========================  ==========================
Figure                   One shared tie, buffered    A tie for each bit
=======================  ==========================  ==========================
Synthesised cells        54,444                      54,445 (267 ties, 83 BUFx2)
Scan netlist cell area   7,900.90 um2                7,894.09 um2
Die                      253.53 x 169.02 um          253.53 x 169.02 um
Placed setup WNS / TNS   -19.1 ps / -28.1 ps         -43.9 ps / -391.2 ps
Tree, setup / hold       +7.2 ps / -4.8 ps           +7.8 ps / -4.0 ps
Hold buffers, tree       7,496                       7,654
Global route, setup      +2.9 ps                     +5.3 ps
Global route, hold (FF)  +9.9 ps                     +5.7 ps
Routing usage            27.86%, no overflow         25.51%, no overflow
Pins over slew limit     653                         0
Cell area, global route  9,602 um2                   9,546 um2
=======================  ==========================  ==========================

The placed setup figures differ because the placement moved, not because of
the ties. Both runs fail only on the sequencer to bank-address paths there,
which the tree stage repairs. The first run's detailed routing was stopped
in its third iteration (3,552 violations) once the second had reached global
routing, and its database was not used further.
