# The placed partition with covariance SRAM B turned to R0, its pins facing the die's edge

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set covariance {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"
      && ![string match *beamformer* [$inst getName]]} {
    lappend covariance [list [$inst getName] $inst]
  }
}
set bank_b [lindex [lsort -index 0 $covariance] 1 1]
set x [[$bank_b getBBox] xMin]
set y [[$bank_b getBBox] yMin]
$bank_b setPlacementStatus PLACED
$bank_b setOrient R0
$bank_b setLocation $x $y
$bank_b setPlacementStatus FIRM

write_def $::env(BAD_DEF)
