# Net names apart from instance names

# Verilog gives nets and instances one name space, and sign-off's Yosys stops on a net that shares its
# name with an instance. The clock tree hooks of the second pass named each added buffer's output net
# after the buffer; this renames such nets in a routed database without touching its wires.
read_db $::env(RENAME_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  if {[$block findNet ${name}_net] ne "NULL"} {
    error "rename_nets: ${name}_net exists already"
  }
  $net rename ${name}_net
  incr renamed
}
puts "rename_nets: $renamed nets renamed"
write_db $::env(RENAME_ODB)
