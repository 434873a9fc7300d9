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

An unconnected supply pin and an illegal macro position were tried later,
below.

Supply, macro position and scan enable
--------------------------------------

``make test-place-faults`` copies the slice's placed database, makes one
fault with the case's ``fault.tcl``, and runs both checks on the copy. Each
case lists in ``expected.txt`` the lines that the checks must print. The
floorplan check gained a check of each cell's supply connections and of
macro positions, so that both checks see these faults::

    place: FAIL: 1 supply pins unconnected
    floorplan: FAIL: 1 supply pins unconnected
    case unconnected_supply: the checks rejected the faulty placement, as they must

    place: FAIL: macro u_store.u_sram.u_macro lies outside the core
    place: FAIL: macro u_store.u_sram.u_macro is off the site grid
    place: FAIL: illegal placement: DPL-0033
    floorplan: FAIL: macro u_store.u_sram.u_macro lies outside the core
    floorplan: FAIL: macro u_store.u_sram.u_macro is off the site grid
    floorplan: FAIL: 457 cells lie in macro keep-outs
    case illegal_macro_position: the checks rejected the faulty placement, as they must

    place: FAIL: 1 scan flops take SE from elsewhere than scan_en
    case stray_scan_enable: the checks rejected the faulty placement, as they must

The scan enable check first failed on the real slice, with 6,455 flops,
because repair had buffered ``scan_en`` with pairs of inverters. It now
follows inverters and asks for an even count. The new supply check also
failed for real once, on the spare cells before they were connected to the
grid (see the slice's spare cells and clock tree record). A case whose
checks print none of its lines fails as well, which was tried once with an
empty fault.

``make flow-ci`` runs the slice from synthesis through its checks, the
floorplan case and the three placement cases. From an empty build folder, in
a separate copy of the repository, it took 66 s on 8 threads and passed.
