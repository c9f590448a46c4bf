# A routed DEF written again as an OpenROAD database, with the masters that it names inside it, so that a
# reader that loads no LEF of its own (sign-off's frozen check, which reads a .odb start that way) can open
# it. The macro is the one that the DEF was built with: DB_MACRO, default the settings' macro_master.

source [file join [file dirname [info script]] settings.tcl]

set macro [expr {[info exists ::env(DB_MACRO)] ? $::env(DB_MACRO) : $macro_master}]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro.lef
read_def $::env(DB_DEF)

# every instance must have found its master, and the macro must be in it
set block [ord::get_db_block]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro} { incr macros }
}
if {$macros == 0} {
  puts "Error: no instance of $macro in $::env(DB_DEF)"
  exit 1
}
puts "def_to_db: [llength [$block getInsts]] instances, $macros of $macro, [llength [$block getBTerms]] ports"
write_db $::env(DB_OUT)
