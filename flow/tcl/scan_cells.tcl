proc scan_twin {name} {
  if {[regsub {^DFF([HL])QN(x\d+_ASAP7_75t_[A-Z]+)$} $name {SDF\1\2} twin]} {
    return $twin
  }
  return ""
}

# area that the scan flops add over the plain flops they replace
proc scan_growth {block} {
  set growth 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} continue
    set scan [[ord::get_db] findMaster $twin]
    set growth [expr {$growth + double([$scan getWidth] - [$master getWidth]) * [$scan getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {$growth / $dbu / $dbu}]
}
