# Walks every chain of the partition's database from scan_in[n] to
# scan_out[n] and fails on a flop left out, a QN that feeds two scan inputs,
# a clock change without a lockup latch, a chain that ends elsewhere, or
# lengths more than 10% apart. BREAK=1 cuts one scan input first, to see it
# fail.
source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/restitch.tcl

read_db $::env(DB)

# one scan input cut, to see the check fail
if {[info exists ::env(BREAK)]} {
    foreach inst [[block] getInsts] {
        if {[is_scan_flop $inst] && [string match *rows* [$inst getName]]} {
            [$inst findITerm SI] disconnect
            puts "broken: [$inst getName]"
            break
        }
    }
}

check_scan_chains 7
