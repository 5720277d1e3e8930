# CLOCK GATES
# The kit's clock gates put the condition (ENA) + (!ENA * SE) on one falling
# CLK to GCLK arc. With scan_en held at 1 in shift it is true, and OpenSTA
# then disables the gate's unconditional arc, the only one with the rising
# edge, so that no register behind a gate is clocked. Every library of the
# list that holds a clock gate is therefore read from a copy in the folder
# without that condition, as sign-off reads it. Each gate must carry the
# condition exactly once, so that a reworded kit stops the caller instead of
# leaving registers untimed.
proc gate_libs {libs folder} {
  set read {}
  set gated 0
  foreach lib $libs {
    set file [open $lib]
    if {[string match *.gz $lib]} {
      zlib push gunzip $file
    }
    set text [read $file]
    close $file
    if {![regexp {cell\s*\(\s*"?ICG|clock_gating_integrated_cell} $text]} {
      lappend read $lib
      continue
    }

    set kept {}
    set gates {}
    set cell ""
    set pin ""
    set group ""
    foreach line [split $text \n] {
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
        set pin ""
        set group ""
        if {[string match ICG* $cell]} {
          dict set gates $cell 0
        }
      } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
        if {![dict exists $gates $cell]} {
          dict set gates $cell 0
        }
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
        set group ""
      } else {
        regexp {^\s*(\w+)\s*\(\s*\)\s*\{} $line -> group
      }
      if {[dict exists $gates $cell] && $pin eq "GCLK" && $group eq "timing"
          && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$} $line]} {
        dict incr gates $cell
        continue
      }
      lappend kept $line
    }
    if {![dict size $gates]} {
      error "$lib names a clock gate that is not read as one"
    }
    dict for {gate removed} $gates {
      if {$removed != 1} {
        error "$lib: $gate has $removed CLK to GCLK arcs with the condition (ENA) + (!ENA * SE), not one"
      }
    }

    file mkdir $folder
    set copy $folder/[file tail [regsub {\.gz$} $lib ""]]
    set file [open $copy.[pid] w]
    puts -nonewline $file [join $kept \n]
    close $file
    file rename -force $copy.[pid] $copy
    lappend read $copy
    incr gated
  }
  if {!$gated} {
    error "none of [llength $libs] libraries holds a clock gate"
  }
  return $read
}
