# Liberty files of one corner. The typical files are named as the slow ones with TT for SS, and the
# SRAM models have one view that serves every corner.
proc corner_libs {corner} {
  switch $corner {
    ss { return $::lib_files }
    ff { return $::fast_lib_files }
    tt { return [lmap file $::lib_files { string map {_SS_ _TT_} $file }] }
  }
  error "no libraries for corner $corner, only ss, tt and ff"
}
