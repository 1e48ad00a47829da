# M8 and M9 carry no resistance in the platform, which stops the drop
# analysis, so they take the values of the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# the mesh is fed along the M9 straps under each bump, never over all of
# them; VDD and VSS bumps alternate on the bump grid
set_pdnsim_source_settings -bump_dx $::env(BUMP_PITCH) -bump_dy $::env(BUMP_PITCH) \
  -bump_size $::env(BUMP_SIZE) -bump_interval 2

# a net named as an instance loses its inner nodes in sign-off's parasitics
# reader, which takes NAME:NODE for a pin of that instance; the scan chains'
# tail inverters and their nets shared names
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] != "NULL" } {
    $net rename "${name}_net"
    incr renamed
  }
}
utl::report "Nets renamed apart from instances: $renamed."
