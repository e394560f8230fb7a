# mor_top strong buffers at the SRAM input pins

# Each address, mask, data, chip select and write enable pin gets its own
# buf_8 just outside the SRAM's halo, kept by dont_touch, so the pin sees
# one short wire from a strong driver. On the address and mask pins the
# macro's own 0.04 ns slew limit is met by no cell at the slow corner. On
# the others the long wires to copy B, which cross copy A on met5, ended at
# the SRAM pin and broke the antenna rule. Pins tied to a constant need no
# buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step [expr {$::env(MOR_MACRO_HALO) + 2.0}]
set count 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_8x1024_8"} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(addr0|addr1|wmask0|din0)\[|^(csb0|csb1|web0)$} $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "sram_buffers: [$inst getName]/$pin is unconnected" }
    set constant 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match *__conb_* [[[$driver getInst] getMaster] getName]]} { set constant 1 }
    }
    if {$constant} continue

    lassign [$iterm getAvgXY] found x y
    if {[expr {abs($x - [$box xMin])}] < $dbu} {
      set x [expr {$x - $step * $dbu}]
    } elseif {[expr {abs($x - [$box xMax])}] < $dbu} {
      set x [expr {$x + $step * $dbu}]
    } elseif {[expr {abs($y - [$box yMin])}] < $dbu} {
      set y [expr {$y - $step * $dbu}]
    } else {
      set y [expr {$y + $step * $dbu}]
    }
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [list "[$inst getName]/$pin"] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name sram_pin_buf -net_name sram_pin]
    set_dont_touch $buffer
    set_dont_touch [[$iterm getNet] getName]
    incr count
  }
}
utl::info FLW 921 "sram_buffers: $count SRAM input pins buffered"
