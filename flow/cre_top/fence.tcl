# =============================================================================
# fence.tcl
# North band fence for global placement
# =============================================================================

# The registers, the power sequencer, the BIST controller, the partition clock
# gates and the scheduler's bitmap ports belong in the north band,
# next to the bitmaps, the north pins and the partitions' clock pins. The
# placer would pull them towards the south pins, so a fence holds them there
# for global placement only, and fence_release.tcl takes it away before
# repair, so that buffers and legalization are free. The scheduler's in-flight
# table, issue and outcome units stay free: with them fenced as well, about
# 600 nets crossed between the bands and global routing overflowed in the
# channels. The page allocator and the window control stay free too, since
# their clk_cfg registers feed the crossbar and the issue units in clk_core
# within one clk_core period. Fenced north, those paths crossed the partitions
# twice and missed by up to 1.9 ns. The sequencer's register copies are free
# as well, since they exist to sit among their loads. The bitmap walk and the
# source base register are free too: the walk's row loops through the issue
# units, which connect mostly to the crossbar and the in-flight table in the
# south band, and with the walk fenced north that loop crossed the partitions
# twice (-3.15 ns at global route in run 10), as did the base's paths into the
# issue units (-1.97 ns). The completion log stays fenced: freed in runs 12
# and 13, it took the outcome unit's paths into its clock gates to -1.12 ns
# after the tree. A 40 um strip under the north edge stays
# outside the fence for the port buffers of the north pins.
set block [ord::get_db_block]
if {[$block findRegion north_band] eq "NULL"} {
  set core [$block getCoreArea]
  set row_top [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cre_channel"} {
      set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
    }
  }

  set region [odb::dbRegion_create $block north_band]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$core xMin] $row_top [$core xMax] \
    [expr {[$core yMax] - [ord::microns_to_dbu 40.0]}]
  set group [odb::dbGroup_create $region north_band]

  set patterns {u_axi_regs/* u_pwrseq/* u_bist_ctrl/* u_cfg_reset_sync/* retained_released_q*
                g_partition*u_clock_gate/* u_scheduler/g_bitmap*
                u_scheduler/bmp_rdata* u_scheduler/host_state*}
  set free_patterns {u_axi_regs/u_page_alloc/* u_axi_regs/u_window_ctrl/* u_pwrseq/u_*_copy/*
                     u_axi_regs/u_window_ctrl/u_*_copy/* u_axi_regs/src_base*}
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set free 0
    foreach pattern $free_patterns {
      if {[string match $pattern [$inst getName]]} {
        set free 1
      }
    }
    if {$free} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  utl::info FLW 995 "North band fence holds $members cells."
}
