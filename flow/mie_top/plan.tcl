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
    {left   0.20 0.75 {axi_* reg_clk_out reg_rst_n}}
    {left   0.78 0.90 {test_mode scan_en scan_in* scan_out*}}
  }

  # The partitions stand in one column west of the spine, pins east, with
  # origins on a 4.32 um grid so that their rows and tracks line up with
  # the top's. Gaps are from the core's west and south edges in um.
  variable macros {
    {u_slice0  R0 {west 9.288 south 11.88}}
    {u_slice1  R0 {west 9.288 south 85.32}}
    {u_version R0 {west 9.288 south 163.08}}
    {u_slice2  R0 {west 9.288 south 314.28}}
    {u_slice3  R0 {west 9.288 south 387.72}}
  }

  # scan chains of the top's own flops: scan input, scan output, clock root
  variable scan_chains {
    {scan_in[5] scan_out[5] {core_clk}}
    {scan_in[6] scan_out[6] {u_clocks.u_clock_mux.u_cell}}
    {scan_in[7] scan_out[7] {xbar_clk}}
  }
  variable scan_enable scan_en
  variable sync_first_stage {*stage1*}

  # The crossbar stages stand in the channels south and north of the version
  # partition, in nine pieces of 32 bits each, in bit order under the bus
  # pins (x1 y1 x2 y2 in um). Held by one fence per channel, the 576 flops
  # bunched at the channels' west ends, and global routing overflowed there.
  # Each piece's pins are held to the x range of its fence, because without
  # that the pin placer packed the bus into groups of 64 at the track pitch,
  # and bit 190 left its flop 54 um east of its pin.
  #
  # Cells outside a fence may not enter it, and repair buffers join no
  # fence. A fence of the whole channel height sent the bus repeaters to the
  # spine, 20 um east and back, so each fence now takes 11 rows on the side
  # of the channel that faces its stage's bus pins (stage 1 south, stage 2
  # north) and leaves the rest of the channel to buffers and the bits'
  # gates. 32 flops fill about a quarter of those rows. The spine and the
  # west strip need no fence: with the partitions in place they are the only
  # wide rows, and the placer fills them from the ports.
  variable die_width 220.32
  proc crossbar_pieces {} {
    set pieces {}
    set pin_start 15.42
    set pin_step [expr {(180.66 - 15.42) / 288}]
    for {set piece 0} {$piece < 9} {incr piece} {
      set x1 [expr {max(10.368, $pin_start + $piece * 32 * $pin_step)}]
      set x2 [expr {min(183.168, $pin_start + ($piece + 1) * 32 * $pin_step)}]
      lappend pieces [list $piece [expr {$piece * 32}] [expr {$piece * 32 + 31}] $x1 $x2]
    }
    return $pieces
  }
  proc bit_patterns {name first last} {
    set patterns {}
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend patterns "$name\\\[$bit\\\]*"
    }
    return $patterns
  }

  proc crossbar_fences {} {
    set fences {}
    foreach {stage y1 y2} {1 153.36 156.87 2 311.31 315.36} {
      foreach item [crossbar_pieces] {
        lassign $item piece first last x1 x2
        lappend fences [list xbar_stage${stage}_$piece INCLUSIVE [list $x1 $y1 $x2 $y2] \
          [bit_patterns u_xbar_stage$stage.data_out $first $last]]
      }
    }
    return $fences
  }
  variable fences [crossbar_fences]

  foreach item [crossbar_pieces] {
    lassign $item piece first last x1 x2
    set from [expr {$x1 / $die_width}]
    set to [expr {$x2 / $die_width}]
    lappend pin_groups [list bottom $from $to [bit_patterns xb_in_data $first $last]]
    lappend pin_groups [list top $from $to [bit_patterns xb_out_data $first $last]]
  }

  # The bus crosses the partitions, where only M7 is free, and turns in the
  # channels on M6. Timing repair prices and buffers these nets on those
  # layers instead of the average of all signal layers. The slices' result
  # buses run up to 210 um along the spine to the merge unit and take the
  # same layers, since on the average layer repair left them as chains of
  # small buffers that routed wires made 66 ps late.
  variable net_layers {
    {M6-M7 {xb_in_data* xb_out_data*}}
    {M6-M7 {u_slice*/res_*}}
  }

  # With the noise cures off (tools/place_pre.tcl), nothing else sharpens the
  # scan enable's tree, whose SE pins then broke the 320 ps slew limit at
  # sign-off (run top-noise-1), so the clock tree stage repairs it.
  variable repair_case_ports 1

  # Registers that capture input ports, in groups that share a clock
  # buffer of their own higher up the tree, so that they see core_clk a lead
  # (ps, slow corner) before the mean arrival of its registers: the table
  # port's response registers, behind their gate, take its answer and feed
  # only the version partition, whose pins have 60 ps of hold slack at the
  # fast corner. Sign-off's port skew limit (50 ps from the mean) bounds the
  # lead: the response flag walker_rsp_valid, on the branch without a gate,
  # came 151 ps early at the slow corner (run top-hold-11), so it stays on
  # the tree. A lead of 40 ps came out at 50.8 ps at sign-off (run
  # top-hold-18), so it is 25 ps, which the branch reaches to within one
  # delay buffer: 32 ps on the placement's estimate and 33.6 ps at sign-off
  # (run top-hold-24). The intake's head and skid registers are left on the
  # tree too: with the dealer's registers, which take their data, they are
  # 46% of core_clk's registers, so the mean, and with it the port budgets'
  # reference, moved about half way with them (run top-hold-5; see the
  # Floorplan document, Port registers and hold).
  variable early_clock_gates {
    {core_clk 25 {u_table_port.u_response_gate.u_cell}}
  }

  # The crossbar's repeater chains may be taken out after the clock tree,
  # the repair of slew and load and the setup repair then putting back what
  # a hop needs (unchain.tcl). Off: in runs top-hold-14 and top-hold-15
  # sign-off found slew over its limit, and then the divider's clock source
  # buffer over it too (see runs/top-hold.rst).
  variable unchain_crossbar 0

  # Inputs whose stems take one delay cell before hold repair: the delay
  # cell, then port patterns (port_delays.tcl)
  variable port_delays {
    HB4xp67_ASAP7_75t_R
    {mc_req_data* mc_req_tag* mc_req_addr* mc_req_id* mc_req_op* mc_tbl_rsp_data* axi_wdata* axi_awaddr* axi_araddr* axi_wstrb*}
  }

  # Registers that make a generated clock: pattern, the generated clock, and
  # the clock whose registers it must meet. The tree builder clocks the
  # divider like any register, at the leaves, and reg_clk's own tree comes
  # on top of that, so after the tree the divider's clock pin is moved up
  # the core tree by the difference (see the Floorplan document, Clocks).
  variable clock_sources {
    {u_clocks.divider* reg_clk core_clk}
  }

  # power grid: the top's reaches M9; strap pitch per layer in um. At 21.6 um
  # on M8 and M9 the first sign-off of the top read 4.6% of drop on VDD at
  # the version partition, against 2%.
  variable grid_style top
  variable strap_pitch
  array set strap_pitch {M5 10.8 M6 10.8 M7 10.8 M8 5.4 M9 5.4}
}
