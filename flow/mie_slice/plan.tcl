# Floorplan data of mie_slice, read by the hooks in flow/scripts

namespace eval ::mie {
  # pin groups: edge, start and end as fractions of the edge (south to north,
  # west to east), then port patterns in the order they are placed. The scan
  # ports face the top's scan pins on the west edge.
  variable pin_groups {
    {right 0.02 0.17 {res_valid res_ready res_id* res_status* res_tag* res_*}}
    {right 0.18 0.33 {ver_valid ver_fill ver_ticket* ver_hit ver_handle* ver_version* ver_fail ver_*}}
    {right 0.34 0.38 {core_clk core_rst_n}}
    {right 0.39 0.98 {deal_valid deal_credit deal_read deal_ticket* deal_id* deal_addr* deal_tag* deal_data* deal_*}}
    {left  0.10 0.90 {cfg_* key*}}
    {left  0.92 0.98 {scan_en scan_in scan_out}}
  }

  # macros: instance pattern, orientation, then the gap to the named core
  # edges in um; the SRAM stands at the south-east corner with its pins
  # facing west, towards the ring's head and the finish logic
  variable macros {
    {u_store.u_sram.u_macro R0 {east 5.4 south 0.0}}
  }

  # Hold repair needs about five buffers on each SRAM input. A strip beside
  # the SRAM's pins (width in um, fill in percent) keeps room for them.
  variable hold_room {4.32 50}

  # The SRAM's clock pin goes on the tree about this many ps before its
  # nearest flop's leaf. On the leaf itself its load slowed that leaf to a
  # slew of 158 ps at seven registers, against sign-off's 60 ps.
  variable sram_clock_lead 50

  # scan chains: scan input, scan output, clock root patterns
  variable scan_chains {
    {scan_in scan_out {core_clk}}
  }
  variable scan_enable scan_en
  variable sync_first_stage {*stage1*}

  # Placement fences: region name, type, box in um (x1 y1 x2 y2), instance
  # patterns. The placer closes the ring into a loop by itself, and fences
  # on the units' flops (only flops carry names) pulled their logic apart
  # from them, so the slice has none.
  variable fences {}

  # Spare cells for functional ECOs, in two clusters: beside the finish
  # logic, and beside the ring's slot registers. Each cluster: prefix,
  # patterns of the cells it stands among, then cells and counts.
  variable spare_clock core_clk
  variable spares {
    {spare_finish {u_finish.*} {
      NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 3 AOI22x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 1
      XOR2x1_ASAP7_75t_R 2 INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 2}}
    {spare_ring {u_ring.unit_slot* u_ring.absorb_slot*} {
      NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 3 AOI22x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 1
      XOR2x1_ASAP7_75t_R 2 INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 2}}
  }

  # power grid: a partition's ends on M6; strap pitch per layer in um
  variable grid_style partition
  variable strap_pitch
  array set strap_pitch {M5 5.4 M6 5.4}
}
