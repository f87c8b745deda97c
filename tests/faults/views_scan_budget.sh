# deliberate test bug: the fast corner's shift constraints lose the budgets of scan_in[3],
# which the views check must report
set -eu
sdc=build/flow/views/zanzibar_prml_shift_FF.sdc
grep -q 'get_ports {scan_in\[3\]}' "$sdc"
sed -i '/get_ports {scan_in\[3\]}/d' "$sdc"
