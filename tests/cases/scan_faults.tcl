# ----------------------------------------------------------------------
# scan_faults.tcl  faulty scan chains for the shift simulation
# ----------------------------------------------------------------------

# Reads REOC_DB, plants the faults listed in REOC_FAULT and writes
# REOC_FAULT_DB, which scan_shift.sh must fail.
#   link    one scan flop's SI is left open
#   enable  one scan flop's SE is tied low
#   sram    one SRAM chip enable is driven by a scan flop, ungated

read_db $::env(REOC_DB)
set block [ord::get_db_block]

# Scan flops fed straight from another scan flop, in name order. The
# middle one is far from both ends of its chain.
set linked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend linked [$inst getName]
    }
  }
}
set linked [lsort $linked]
if {[llength $linked] < 2} {
  puts "FAIL scan_faults: no chain link found"
  exit 1
}
set victim [$block findInst [lindex $linked [expr {[llength $linked] / 2}]]]
set toggling [$block findInst [lindex $linked [expr {[llength $linked] / 4}]]]

foreach fault $::env(REOC_FAULT) {
  switch $fault {
    link {
      [$victim findITerm SI] disconnect
    }
    enable {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_fault_tie]
      set low [odb::dbNet_create $block scan_fault_low]
      [$tie findITerm L] connect $low
      [$victim findITerm SE] disconnect
      [$victim findITerm SE] connect $low
    }
    sram {
      set macros {}
      foreach inst [$block getInsts] {
        if {[string match fakeram* [[$inst getMaster] getName]]} {
          lappend macros [$inst getName]
        }
      }
      set ce [[$block findInst [lindex [lsort $macros] 0]] findITerm ce_in]
      $ce disconnect
      $ce connect [[$toggling findITerm QN] getNet]
    }
    default {
      puts "FAIL scan_faults: unknown fault $fault"
      exit 1
    }
  }
  puts "scan_faults: $fault planted"
}

write_db $::env(REOC_FAULT_DB)
