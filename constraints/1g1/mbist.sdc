# Herbarium-DQP 1.1 GHz grade, memory test mode

set mode mbist
set core_period 909
set lite_period 1818
source constraints/1g1/environment.sdc

# Hold scan and test off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Find the memory test's enable: the one register that selects the test
# side of every macro wrapper's inputs, so that it reaches both the write
# enable and the first address bit of every macro. The search stops the
# mode unless it finds exactly one.
set test_enable {}
set macro_count 0
foreach macro [get_cells -filter {ref_name =~ fakeram*} *] {
    foreach port {we_in addr_in[0]} {
        set starts {}
        foreach cell [get_fanin -to [get_pins [get_full_name $macro]/$port] -startpoints_only -only_cells] {
            dict set starts [get_full_name $cell] $cell
        }
        if {$macro_count == 0 && $port eq "we_in"} {
            set test_enable $starts
        }
        set test_enable [dict filter $test_enable script {name cell} { dict exists $starts $name }]
    }
    incr macro_count
}
if {$macro_count != 22 || [dict size $test_enable] != 1} {
    error "memory test mode: [dict size $test_enable] registers select the test side of $macro_count macros"
}

# Hold the memory test on: 1 at the enable's true output, or 0 at its
# inverted one
set enable_pin [get_pins -of_objects [dict values $test_enable] -filter {direction == output}]
if {[llength $enable_pin] != 1} {
    error "memory test mode: the enable [dict keys $test_enable] has [llength $enable_pin] outputs"
}
set enable_value [expr {[get_property $enable_pin lib_pin_name] eq "QN" ? 0 : 1}]
set_case_analysis $enable_value $enable_pin

source constraints/1g1/ports.sdc
