Placement and floorplan checks on bad inputs
============================================

Both checks that the flow runs after placement were given a faulty input
once, to see them fail.

``tests/cases/sdc_matches_nothing/make_case.sh`` runs the slice through
placement in a scratch folder, with one line added to a copy of its SDC that
names a pin that does not exist. The placement check failed as it should::

    [WARNING STA-0363] pin 'u_no_such_block.state_reg/D' not found.
    [WARNING STA-0473] set_false_path does nothing: one of its lists is empty.
    FAIL: a constraint of mie_slice matches nothing

``tests/cases/floorplan_faults/make_case.py`` copies the slice's placed DEF,
turns the SRAM from R0 to MX and moves ``deal_data[0]`` to the west edge. The
floorplan check rejected the copy::

    FAIL: pin deal_data[0] on the west edge, not east
    FAIL: macro u_store.u_sram.u_macro is turned to MX
    mie_slice: 2 floorplan or scan targets missed

The same placement check failed on the version partition and the top for
real faults (outputs without a driver, constant registers), which the
placement records describe.

Not tried on a bad input: an unconnected supply pin and an illegal macro
position. Both are checked in ``flow/scripts/check_place.tcl``.
