# Scan swap: every plain flop becomes its scan twin with SE on scan_en, and every clock gate takes
# scan_en as its test enable

source flow/settings.tcl

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] { read_lef $lef }
foreach lib [concat $kit(libs_slow) $kit(macro_libs)] { read_liberty $lib }
read_db $build/pdn/$design.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en has no net" }

proc driven_loads {net} {
    set found {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend waiting [$output getNet] }
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no master $name" }
    return $master
}

# Reset synchronizers

# The two flops behind each reset pin stay plain flops and out of the chains. The pin reaches the
# first stage on D (or both stages on their clear pins), and the first stage's output reaches the
# second stage on D. Only buffers and inverters may stand between them.
proc flop_loads {net pins} {
    set flops {}
    foreach iterm [driven_loads $net] {
        set inst [$iterm getInst]
        if {[string match DFF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in $pins} {
            lappend flops $inst
        }
    }
    return $flops
}

set synchronizers {}
foreach port $scan(reset_ports) {
    set first [flop_loads [[$block findBTerm $port] getNet] {D RESETN SETN}]
    set second {}
    foreach inst [flop_loads [[$block findBTerm $port] getNet] D] {
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend second {*}[flop_loads [$output getNet] D]
            }
        }
    }
    set stages [lsort -unique [concat $first $second]]
    if {[llength $stages] != 2} {
        error "$port reaches [llength $stages] flops, not a two-flop synchronizer"
    }
    foreach inst $stages { dict set synchronizers [$inst getName] $port }
}

# Flops

# DFFHQN and DFFLQN have SDFH and SDFL twins with the same D, CLK and QN.
set swapped {}
foreach inst [$block getInsts] {
    if {[dict exists $synchronizers [$inst getName]]} continue
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge size threshold]} continue
    set scan_master [find_master SDF${edge}x${size}_ASAP7_75t_$threshold]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    dict incr swapped $master_name
}
if {![dict size $swapped]} { error "no flop was swapped" }

# Clock gates

# Gates that synthesis added have SE tied off, which would stop their flops' clocks in shift mode.
set rewired 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] eq $scan_enable} continue
    set old [$test_enable getNet]
    if {$old ne "NULL"} { $test_enable disconnect }
    $test_enable connect $scan_enable
    incr rewired
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        set tie [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
    }
}

global_connect

set report [open $build/place/scan_swap.rpt w]
dict for {master_name count} $swapped { puts $report "$master_name: $count swapped" }
puts $report "clock gates rewired to scan_en: $rewired"
dict for {name port} $synchronizers { puts $report "kept out of the chains: $name ($port synchronizer)" }
close $report

# Results

write_db $build/place/scan_swap.odb
write_def $build/place/scan_swap.def
