# Floorplan data of mie_top, read by the hooks in flow/scripts

namespace eval ::mie {
  # pin groups: edge, start and end as fractions of the edge (south to north,
  # west to east), then port patterns in the order they are placed
  variable pin_groups {
    {right  0.18 0.30 {mc_rsp_valid mc_rsp_ready mc_rsp_id* mc_rsp_status* mc_rsp_tag* mc_rsp_*}}
    {right  0.31 0.47 {mc_req_valid mc_req_ready mc_req_op* mc_req_id* mc_req_addr* mc_req_tag* mc_req_data* mc_req_*}}
    {right  0.48 0.50 {core_clk core_rst_n}}
    {right  0.51 0.80 {mc_tbl_req_valid mc_tbl_req_ready mc_tbl_req_write mc_tbl_rsp_valid mc_tbl_req_addr* mc_tbl_req_data* mc_tbl_rsp_data* mc_tbl_*}}
    {bottom 0.03 0.06 {xbar_clk xbar_rst_n}}
    {bottom 0.07 0.82 {xb_in_*}}
    {top    0.07 0.82 {xb_out_*}}
    {left   0.20 0.75 {axi_* reg_clk_out reg_rst_n}}
    {left   0.78 0.90 {test_mode scan_en scan_in* scan_out*}}
  }

  # The partitions stand in one column west of the spine, pins east, with
  # origins on a 4.32 um grid so that their rows and tracks line up with
  # the top's. Gaps are from the core's west and south edges in um.
  variable macros {
    {u_slice0  R0 {west 9.288 south 3.24}}
    {u_slice1  R0 {west 9.288 south 76.68}}
    {u_version R0 {west 9.288 south 154.44}}
    {u_slice2  R0 {west 9.288 south 305.64}}
    {u_slice3  R0 {west 9.288 south 379.08}}
  }

  # scan chains of the top's own flops: scan input, scan output, clock root
  variable scan_chains {
    {scan_in[5] scan_out[5] {core_clk}}
    {scan_in[6] scan_out[6] {u_clocks.u_clock_mux.u_cell}}
    {scan_in[7] scan_out[7] {xbar_clk}}
  }
  variable scan_enable scan_en
  variable sync_first_stage {*stage1*}

  # Fences hold the crossbar stages in the channels south and north of the
  # version partition, in nine pieces of 32 bits each that lie in bit order
  # under the bus pins (x1 y1 x2 y2 in um). Held by one fence per channel,
  # the 576 flops bunched at the channels' west ends, and global routing
  # overflowed there. Cells outside a fence may not enter it, so the
  # channels are left to the crossbar. The spine and the west strip need no
  # fence: with the partitions in place they are the only wide rows, and
  # the placer fills them from the ports.
  proc crossbar_fences {} {
    set fences {}
    set pin_start 15.42
    set pin_step [expr {(180.66 - 15.42) / 288}]
    foreach {stage y1 y2} {1 144.72 155.52 2 296.73 306.72} {
      for {set piece 0} {$piece < 9} {incr piece} {
        set patterns {}
        for {set bit [expr {$piece * 32}]} {$bit < ($piece + 1) * 32} {incr bit} {
          lappend patterns "u_xbar_stage$stage.data_out\\\[$bit\\\]*"
        }
        set x1 [expr {max(10.368, $pin_start + $piece * 32 * $pin_step)}]
        set x2 [expr {min(183.168, $pin_start + ($piece + 1) * 32 * $pin_step)}]
        lappend fences [list xbar_stage${stage}_$piece INCLUSIVE [list $x1 $y1 $x2 $y2] $patterns]
      }
    }
    return $fences
  }
  variable fences [crossbar_fences]

  # power grid: the top's reaches M9; strap pitch per layer in um
  variable grid_style top
  variable strap_pitch
  array set strap_pitch {M5 10.8 M6 10.8 M7 10.8 M8 21.6 M9 21.6}
}
