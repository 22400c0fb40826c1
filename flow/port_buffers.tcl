# ============================================================================
# port_buffers.tcl  One kept buffer on every switching port
# ============================================================================

# Placement buffers the ports, but leaves some inputs on their gate, and the
# scan stitch later ends chains on nets that also feed logic. Such ports get
# a buffer of their own here. Timing repair may also rebuild a cone through
# a port's buffer, so every port buffer is then marked do-not-touch.

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# Clock ports feed the root mux, and the mode pins are constant in each mode
set skipped {clk_lnk clk_scan io_clk_o scan_mode}

set added 0
set kept  0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $skipped} {
    continue
  }
  set iterms [$net getITerms]

  # Unread inputs and constant outputs do not switch
  if {[llength $iterms] == 0} {
    continue
  }
  if {[$bterm getIoType] ne "INPUT"} {
    set driver ""
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    if {$driver eq "" || [string match TIE* [$driver getName]]} {
      continue
    }
  }

  # Already a lone buffer on the port
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
      continue
    }
  }

  set buffer [odb::dbInst_create $block $master "port_buffer_$added"]
  set inner  [odb::dbNet_create $block "port_net_$added"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }

  # Beside the pin, inside the core; legalization follows
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr added
}
puts "port_buffers: $kept port buffers kept, $added added"
