# Delay chain in front of one register's clock pin

read_db $::env(DATABASE)
set block [ord::get_db_block]
set delay [[$block getDb] findMaster HB4xp67_ASAP7_75t_R]

# Find the register and its clock net
set name $::env(REGISTER)
set inst [$block findInst $name]
if {$inst eq "NULL"} {
    puts "no instance $name"
    exit 1
}
set clock_pin [$inst findITerm CLK]
set net [$clock_pin getNet]
lassign [$inst getLocation] x y

# Put the delay cells between the net and the pin
$clock_pin disconnect
set previous $net
for {set index 1} {$index <= 2} {incr index} {
    set cell [odb::dbInst_create $block $delay clock_delay$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $previous
    set previous [odb::dbNet_create $block clock_delay_net$index]
    [$cell findITerm Y] connect $previous
}
$clock_pin connect $previous
puts "delayed the clock of $name behind 2 [$delay getName] on [$net getName]"

write_db $::env(BROKEN)
