# Scan flip-flops in place of the plain ones, and the scan enable on every clock gate

set stage scan
set previous_stage pdn
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set scan_port [$block findBTerm scan_en]
set scan_en [$scan_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_en
}

# Flip-flops
# The kit's scan flops keep the plain flop's D, CLK and QN, so each flop is
# rebuilt under its own name with its nets, and SE joins the scan enable.
# SI stays open until the chains are stitched after global placement.
set swapped 0
set exempt 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base flavour]} {
        continue
    }
    if {$base in $scan_exempt} {
        incr exempt
        continue
    }
    if {![dict exists $scan_twins $base]} {
        if {[regexp {^(DFF|DHL|DLL)} $base]} {
            error "scan: [$inst getName] is a $master_name, which has no scan twin"
        }
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $base]$flavour]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
}

# Clock gates
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_en} {
        $test_enable disconnect
        $test_enable connect $scan_en
    }
    incr gates
}

global_connect

set report [open [file join $report_dir scan.txt] w]
puts $report "scan flops     $swapped"
puts $report "exempt flops   $exempt"
puts $report "clock gates    $gates"
close $report
puts "scan: $swapped flops swapped, $exempt exempt, $gates clock gates on scan_en"

write_stage scan
