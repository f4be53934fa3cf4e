# Functional constraints of iris_rdu with clk at 600 ps in place of 1111, a failure case of the flat timing check
set source [open constraints/iris_rdu.func.sdc]
set constraints [read $source]
close $source
set tightened [string map {{create_clock -name clk -period 1111 } {create_clock -name clk -period 600 }} $constraints]
if {$tightened eq $constraints} {
  error "constraints/iris_rdu.func.sdc no longer creates clk with a period of 1111"
}
eval $tightened
