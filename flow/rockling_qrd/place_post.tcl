# LANDING REGISTERS RELEASED
# The skip-IO hook fixed the ingest landing registers for global placement only. Released, they
# can be sized and legalised with the rest.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && [string match SDF* [[$inst getMaster] getName]] } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
if { $released < 128 } {
  utl::error FLW 927 "Only $released fixed landing registers were released."
}
utl::info FLW 928 "$released landing registers released after global placement."
