# Telemetry fence and placement regions

proc make_fence {block name box insts {type PHYSICAL_CLUSTER}} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  $group setType $type
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "fence: %s %.3f %.3f %.3f %.3f, %d instances" $name $x0 $y0 $x1 $y1 [llength $insts]]
}

# Fence the telemetry domain
if {[llength $tel_insts] == 0} {
  error "fence: no instance under u_tel"
}
# The fence reaches half a row past the domain's outer rails, because pdngen gives a rail that lies on the
# fence edge no vias. The domain's rows still snap inward to tel_y0 and tel_y1.
set tel_fence [list $tel_x0 [expr {$tel_y0 - $row_height / 2}] $tel_x1 [expr {$tel_y1 + $row_height / 2}]]
make_fence $block PD_TEL $tel_fence $tel_insts VOLTAGE_DOMAIN

# Keep the record port and its clamps in the strip below the domain
make_fence $block REC_STRIP [list $tel_x0 $core_y0 $tel_x1 [expr {$core_y0 + $strip_fenced}]] $rec_insts

# Keep the other clamps just north of the domain, where the register bus, idle and scan outputs leave
make_fence $block CLAMP_NORTH [list $tel_x0 $clamp_y0 $tel_x1 $clamp_y1] $clamp_insts

# Hold the statistics stages against the beat-buffer columns
make_fence $block STAT_IN [list $column_x0 $stage1_y0 $beat_x1 $stage1_y1] $stage1_insts
make_fence $block STAT_OUT [list $column_x0 $stage2_y0 $beat_x1 $stage2_y1] $stage2_insts

# Keep rows out of the pin channels between facing memories
# The blockages reach one halo past the memories' ends, so no row piece narrower than a tap is left there.
create_blockage -region [list [expr {$column_x0 + $ram64_width}] [expr {$column_y0 - $halo}] \
  $column_x1 [expr {$column_y1 + $halo}]]
create_blockage -region [list [expr {$record_x0 + $ram128_width}] $tel_y0 \
  $record_x1 [expr {$tel_y0 + $ram128_height + $halo}]]
