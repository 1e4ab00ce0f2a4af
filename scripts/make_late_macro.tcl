set project_dir [file normalize [file join [file dirname [info script]] ..]]
set database [file join $project_dir $::env(DB)]
set output [file join $project_dir $::env(BAD_DB)]

# three buffers between bank 0's clock net and its macro's clock pin, which
# clock the macro about 0.3 ns later than its capture registers
read_db $database
set block [ord::get_db_block]
set macro [$block findInst {g_bank\[0\].u_bank.u_sram.u_macro}]
set master [[ord::get_db] findMaster sg13g2_buf_2]
if {$macro eq "NULL" || $master eq "NULL"} {
    puts "ERROR: $database has no bank 0 macro or no sg13g2_buf_2"
    exit 1
}
set pin [$macro findITerm A_CLK]
set net [$pin getNet]
lassign [$macro getLocation] x y
for {set stage 1} {$stage <= 3} {incr stage} {
    set buffer [odb::dbInst_create $block $master late_macro_buffer_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set below [odb::dbNet_create $block late_macro_net_$stage]
    $below setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $below
    set net $below
}
$pin disconnect
$pin connect $net
puts "g_bank\[0\].u_bank.u_sram.u_macro/A_CLK behind three sg13g2_buf_2"
write_db $output
