# Hold cells and scan hops of a routed database (DB): every instance that
# hold repair named hold*, those on scan hops (a flop's QN to the next
# flop's SI, through buffers, inverters and delay cells), and the hops
# between clock-tree leaves. LABEL names the lines.
source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/restitch.tcl

if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
    error "hold cells: no database at '[expr {[info exists ::env(DB)] ? $::env(DB) : ""}]'"
}
read_db $::env(DB)
report_scan_hops $::env(LABEL)
