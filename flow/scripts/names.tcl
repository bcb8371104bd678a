# Verilog gives nets and cells one name space, and insert_buffer may give a buffer and its net
# the same name (clock_balanceN in the tree stage), which no netlist reader accepts. Each net
# that shares its name with a cell takes the suffix _net; the layout does not change.
source [file dirname [info script]]/load.tcl
read_db $build/6_eco.odb
set block [ord::get_db_block]
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $cells $name]} {
    set new ${name}_net
    if {[$block findNet $new] ne "NULL" || [dict exists $cells $new]} {
      error "names: $new is taken"
    }
    $net rename $new
    incr renamed
  }
}
puts "names: $renamed nets renamed"
foreach net [$block getNets] {
  if {[dict exists $cells [$net getName]]} {
    error "names: net [$net getName] still shares a cell's name"
  }
}
write_db $build/final.odb.tmp
file rename -force $build/final.odb.tmp $build/final.odb
write_def $build/final.def
