#!/bin/bash
# ----------------------------------------------------------------------------
# lp_gate_test_enable.sh - group clock gates with their test enable tied low
# ----------------------------------------------------------------------------

# The respin's final netlist unless another is named
netlist=${1:-build/lp/final.v}
test -f "$netlist" || { echo "lp_gate_test_enable: no netlist $netlist"; exit 1; }

# SCE of every clock gate below u_canceller, not u_clock_gate's, goes to 0
awk '
    /^ *sg13g2_slgcp_[0-9]+ \\u_canceller\/[^ ]*gate[.\/]u_cell / { gate = 1 }
    gate && /\.SCE\(/ {
        sub(/\.SCE\((\\[^ ]+ |[^)]*)\)/, ".SCE(1'\''b0)")
        tied++
        gate = 0
    }
    /\);/ { gate = 0 }
    { print }
    END { print tied > "/dev/stderr" }
' "$netlist" > "$netlist.fault" 2> "$netlist.count" || exit 1

tied=$(cat "$netlist.count")
rm -f "$netlist.count"
if [ "${tied:-0}" -eq 0 ]; then
    rm -f "$netlist.fault"
    echo "lp_gate_test_enable: no group clock gate in $netlist"
    exit 1
fi
mv "$netlist.fault" "$netlist"
echo "lp_gate_test_enable: SCE tied low on $tied group clock gates of $netlist"
