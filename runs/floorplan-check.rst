Floorplan check on a bad input
==============================

``scripts/check_floorplan.py`` holds a placed design and the flow's settings
to the floorplan targets. To see it fail, the floorplan DEF of the fourth
placement was edited by hand so that buffer bank 0 stood turned by 90
degrees (R90), and the check was run on it with
``make check_floorplan CHECK_DB=build/flow/checks/turned_macro.def``. It
failed five items and make stopped with an error::

    FAIL  no macro is turned by 90 degrees: u_back/u_buffer/g_bank\[0\].u_sram/u_macro
    FAIL  macros do not overlap: u_back/u_buffer/g_bank\[0\].u_sram/u_macro and u_back/u_buffer/g_bank\[1\].u_sram/u_macro, ...
    FAIL  buffer banks face each other in pairs (MY then R0): R90 R0 MY R0 MY R0 MY R0
    FAIL  buffer banks on the north edge
    FAIL  buffer bank channels: -53.28 14.00 14.00 14.00
    check_floorplan: 29 passed, 5 failed
    make: *** [Makefile:101: check_floorplan] Error 1

On the unedited placed database of the same run every item passed. The
edited DEF is not kept, since it is a one-off input made from a build
result.
