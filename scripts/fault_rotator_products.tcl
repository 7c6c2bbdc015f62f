# ===========================================================================
# fault_rotator_products.tcl : netlist copy with one rotator gate changed
# ===========================================================================

yosys -import

set netlist $::env(PRODUCTS_NETLIST)
set faulty  $::env(PRODUCTS_FAULTY)
set product u_fft32_sdf.$::env(PRODUCTS_ROTATOR).product_ic
if {![file exists $netlist]} {
  puts "FAIL fault-products: $netlist does not exist"
  exit 1
}

read_liberty -lib $::env(SLOW_LIB)
read_liberty -lib $::env(SRAM_SLOW_LIB)
read_verilog $netlist
hierarchy -top $::env(DESIGN)

# Input cone of product_ic[12], from its D pin back to the nearest flops
select -set cone c:$product?12?* {%ci1:+sg13g2_dfrbpq_1[D]} \
  {%ci*:-sg13g2_dfrbpq_1[D,CLK,RESET_B]}
set gates [lsort [tee -q -s result.string select -list @cone t:sg13g2_nand2_1 %i]]
if {![llength $gates]} {
  puts "FAIL fault-products: no NAND gate in the cone of $product\[12\]"
  exit 1
}

# The first NAND of the cone becomes a NOR, a cell with the same pins, so
# the netlist stays well formed and differs where the inputs differ.
set gate [lindex $gates 0]
chtype -set sg13g2_nor2_1 $gate
puts "fault-products: $gate changed from sg13g2_nand2_1 to sg13g2_nor2_1, [llength $gates] NAND gates in the cone"

file mkdir [file dirname $faulty]
write_verilog -noattr -noexpr -nohex -nodec $faulty
