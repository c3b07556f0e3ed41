# The lane's database with the buffer at out_agg[3] taken out, the port on
# the net of the register that the buffer took, for the port buffer check's
# failing case

read_db $::env(WFE_ODB)
set block [ord::get_db_block]

set port [$block findBTerm {out_agg[3]}]
set port_net [$port getNet]
set buffer [[lindex [$port_net getITerms] 0] getInst]
set input_net [[$buffer findITerm A] getNet]
puts "[$buffer getName] ([[$buffer getMaster] getName]) removed, out_agg\[3\] on [$input_net getName]"
odb::dbInst_destroy $buffer
$port disconnect
odb::dbNet_destroy $port_net
$port connect $input_net

file mkdir [file dirname $::env(WFE_BAD_ODB)]
write_db $::env(WFE_BAD_ODB)
