# Floorplan data of mie_version, read by the hooks in flow/scripts

namespace eval ::mie {
  # pin groups: edge, start and end as fractions of the edge (south to north,
  # west to east), then port patterns in the order they are placed. The scan
  # ports face the top's scan pins on the west edge. The table port's 556
  # pins stand above the macros, since beside them every wire had to cross
  # the east-most SRAM on M6.
  variable pin_groups {
    {right 0.04 0.08 {core_clk core_rst_n}}
    {right 0.09 0.13 {stat_*}}
    {right 0.14 0.30 {lkp_valid lkp_advance lkp_ready lkp_advance_ready lkp_ticket* lkp_region* lkp_*}}
    {right 0.31 0.60 {ver_valid ver_fill ver_ticket* ver_hit ver_handle* ver_fail ver_version* ver_*}}
    {right 0.63 0.99 {tbl_req_valid tbl_req_ready tbl_req_write tbl_rsp_valid tbl_req_addr* tbl_req_data* tbl_rsp_data* tbl_*}}
    {left  0.10 0.90 {cfg_* key*}}
    {left  0.92 0.98 {scan_en scan_in scan_out}}
  }

  # Macros stand upright along the south edge in three pairs, each pair's
  # pins facing one channel: version ways 0 and 1, the tags with the compare
  # logic in the middle, version ways 2 and 3. Offsets from the core's west
  # edge are whole sites (311 per macro, 432 or 433 per channel). A macro is
  # 16.72 um wide, so 310 sites (16.74 um) left a 20 nm gap between two of
  # them, under the M4 spacing, and the router marked it on every row.
  variable macros {
    {u_store.u_version0.u_macro MY {west 0.000   south 0.0}}
    {u_store.u_version1.u_macro R0 {west 40.122  south 0.0}}
    {u_store.u_tag0.u_macro     MY {west 56.916  south 0.0}}
    {u_store.u_tag1.u_macro     R0 {west 96.984  south 0.0}}
    {u_store.u_version2.u_macro MY {west 113.778 south 0.0}}
    {u_store.u_version3.u_macro R0 {west 153.900 south 0.0}}
  }

  # Hold repair needs about five buffers on each SRAM input. A strip beside
  # the SRAM's pins (width in um, fill in percent) keeps room for them.
  variable hold_room {2.16 50}

  # The SRAMs' clock pins go on the tree about this many ps before their
  # nearest flop's leaf. On the leaf itself they came 50 to 90 ps after the
  # registers, and hold repair padded their 828 inputs (1,852 buffers
  # against 1,104 with the lead).
  variable sram_clock_lead 50

  # scan chains: scan input, scan output, clock root patterns
  variable scan_chains {
    {scan_in scan_out {core_clk}}
  }
  variable scan_enable scan_en
  variable sync_first_stage {*stage1*}

  # placement fences: region name, type, box in um (x1 y1 x2 y2), patterns
  variable fences {}

  # power grid: a partition's ends on M6; strap pitch per layer in um
  variable grid_style partition
  variable strap_pitch
  array set strap_pitch {M5 5.4 M6 5.4}
}
