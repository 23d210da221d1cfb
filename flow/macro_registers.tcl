# Registers that take an SRAM's read data straight from its pins are set beside those pins after
# global placement, and the buffers that the placer's timing mode put between them are taken out.
# The read takes about 6.0 ns of the 7.142 ns period at the slow corner with the end-of-life
# derate, and the output may drive 0.064 pF, so a register left where the placer pulls it, toward
# the logic it feeds, got a string of buffers and missed setup by 0.65 ns.

# the single input pin on a net other than driver, or "" if there are none or several
proc single_load {net} {
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {[llength $loads] != 1} {
    return ""
  }
  return [lindex $loads 0]
}

proc place_macro_output_registers {block macro_master gap buffer_pattern} {
  set moved 0
  set skipped 0
  set buffers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      # follow single-load buffers to the register
      set chain {}
      set load [single_load [$iterm getNet]]
      while {$load ne "" && [string match $buffer_pattern [[[$load getInst] getMaster] getName]]} {
        set buffer [$load getInst]
        lappend chain [$buffer getName]
        set output [lindex [lmap term [$buffer getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
        set load [single_load [$output getNet]]
      }
      if {$load eq "" || ![[[$load getInst] getMaster] isSequential]} {
        incr skipped
        continue
      }
      set flop [$load getInst]
      set pin [$iterm getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set master [$flop getMaster]
      set x [expr {$pin_x - [$master getWidth] / 2}]
      if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
        set y [expr {[$box yMin] - $gap - [$master getHeight]}]
      } else {
        set y [expr {[$box yMax] + $gap}]
      }
      $flop setLocation $x $y
      $flop setPlacementStatus PLACED
      lappend buffers {*}$chain
      incr moved
    }
  }
  # an empty list would take out every buffer of the design
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
  puts "macro output registers: $moved set beside their pins, [llength $buffers] buffers taken out, $skipped outputs unread or with other loads"
}
