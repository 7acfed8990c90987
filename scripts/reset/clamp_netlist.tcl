# =============================================================================
# clamp_netlist.tcl
# Flat RTL netlist of cre_top for the clamp fan-out check
# =============================================================================

yosys -import

set root     $::env(CLAMP_ROOT)
set out_json $::env(CLAMP_JSON)
set libs     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# -----------------------------------------------------------------------------
# Cells and macros as black boxes
# -----------------------------------------------------------------------------
read_liberty -lib $libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $libs/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $libs/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib

# -----------------------------------------------------------------------------
# RTL, partitions as black boxes
# -----------------------------------------------------------------------------
set files {}
foreach list {rtl/cre_top.f rtl/cre_channel.f} {
  foreach line [split [read [open $root/$list]] "\n"] {
    set line [string trim [regsub {//.*} $line ""]]
    if {$line ne "" && [lsearch $files $root/$line] < 0} {
      lappend files $root/$line
    }
  }
}

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top cre_top \
  --blackboxed-module cre_channel --blackboxed-module sg13g2_slgcp_1 \
  --blackboxed-module RM_IHPSG13_1P_256x32_c2_bm_bist \
  --blackboxed-module RM_IHPSG13_1P_256x64_c2_bm_bist \
  {*}$files
setattr -unset init
hierarchy -top cre_top
yosys proc

# Register copies are kept apart for placement only, and their flops must be
# seen as registers here.
setattr -mod -unset keep_hierarchy cre_register_copy*
yosys flatten
opt_clean

# -----------------------------------------------------------------------------
# Function mode
# -----------------------------------------------------------------------------
# Case analysis of the func mode, as in its SDC
yosys cd cre_top
connect -set test_mode 1'b0
connect -set scan_en 1'b0
yosys cd ..
opt_expr
opt_clean

write_json $out_json
