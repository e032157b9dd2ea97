set slvt_limit_pct 32.0

read_db $::env(SLVT_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# standard cells
# taps, fill and decaps are physical only, and the macros are blocks. tie
# cells count.
proc counted {master} {
  return [expr {[$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}]
}

proc slvt {master} {
  return [string match *_SL [$master getName]]
}

proc share_pct {} {
  set cells 0
  set slvt_cells 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[counted $master]} {
      incr cells
      incr slvt_cells [slvt $master]
    }
  }
  return [list $cells $slvt_cells [expr {100.0 * $slvt_cells / $cells}]]
}

# fault case
# with SLVT_SWAP_PCT set, cells are moved to their SLVT twins in instance
# order until the share passes that figure, and the copy is written to
# SLVT_SWAP_ODB for the count to read.
if {[info exists ::env(SLVT_SWAP_PCT)]} {
  lassign [share_pct] cells slvt_cells
  set wanted [expr {int(ceil($::env(SLVT_SWAP_PCT) * $cells / 100.0))}]
  set swapped 0
  foreach inst [$block getInsts] {
    if {$slvt_cells >= $wanted} {
      break
    }
    set master [$inst getMaster]
    if {![counted $master] || [slvt $master]} {
      continue
    }
    set twin [$db findMaster [regsub {_[A-Z]+$} [$master getName] _SL]]
    if {$twin eq "NULL" || $twin eq ""} {
      continue
    }
    $inst swapMaster $twin
    incr slvt_cells
    incr swapped
  }
  puts "slvt: swapped $swapped cells to their SLVT twins"
  write_db $::env(SLVT_SWAP_ODB)
  exit 0
}

lassign [share_pct] cells slvt_cells slvt_share_pct
puts "slvt: $slvt_cells SLVT of $cells standard cells in $::env(SLVT_ODB)"
puts [format "slvt_share_pct %.2f" $slvt_share_pct]
if {$slvt_share_pct > $slvt_limit_pct} {
  puts [format "slvt: FAIL share %.2f%% above %.0f%%" $slvt_share_pct $slvt_limit_pct]
  exit 1
}
puts [format "slvt: PASS share %.2f%% within %.0f%%" $slvt_share_pct $slvt_limit_pct]
