# Nets named as their own driving gate, renamed as the tree stage now names them

read_db $::env(WFE_ODB)
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] != "NULL" } {
    if { ![$net rename ${name}_clock] } {
      error "net $name could not be renamed"
    }
    incr renamed
  }
}
puts "$renamed nets renamed"

foreach net [$block getNets] {
  if { [$block findInst [$net getName]] != "NULL" } {
    error "net [$net getName] still has an instance's name"
  }
}
write_db $::env(WFE_RENAMED_ODB)
