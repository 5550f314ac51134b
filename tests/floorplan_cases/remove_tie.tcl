# Copy of a layout database without one of the release field's tie cells
# FC_DB is read, the tie of bit FC_BIT is taken out with its connections,
# and the result is written to FC_OUT. Nothing else changes.
read_db $::env(FC_DB)
set block [ord::get_db_block]
set name "u_output_framer.u_release_field.gen_bit\[$::env(FC_BIT)\].gen_tie.u_tie"
set tie [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
if { $tie eq "NULL" } {
  set tie [$block findInst $name]
}
if { $tie eq "NULL" } {
  puts "floorplan-cases: no $name in $::env(FC_DB)"
  exit 1
}
# The layout holds the field's ties and their nets with dont_touch; the copy
# lets go of both.
$tie setDoNotTouch 0
foreach iterm [$tie getITerms] {
  set net [$iterm getNet]
  if { $net ne "NULL" } {
    $net setDoNotTouch 0
  }
}
odb::dbInst_destroy $tie
write_db $::env(FC_OUT)
puts "floorplan-cases: $name taken out, written to $::env(FC_OUT)"
