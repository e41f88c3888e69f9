# Kept for the record, outside the build and CI: this plan names cells of the first build's top (runs lancers_oc-15 to
# -19, RTL before commit d255abc) and runs only at commit 7ac0ee9, whose mk/top.mk has its make target
# (eco8-lancers_oc) and the ECO round files that it sources.
#
# Top ECO plan, eighth round: write data into banks 1 and 3, and bank 1's read data into the collector
# Flat timing of the seventh round's layout (own-flat-timing, both partitions' netlists and sign-off parasitics
# under the top's) read setup at SS down to -76.1 ps on 27 write-data inputs of banks 1 and 3, where the top's
# sign-off on the banks' timing views met. Each of those nets runs 84 um on M5 from one inverter of the east
# write-bus copy to both banks' pins, and arrives at 100 to 350 ps of slew. The banks' views hold scalar setup
# checks made at an ideal input edge, while in the bank a delay cell (HB4xp67) sits behind each write-data pin,
# and its delay at the slow corner grows from about 130 ps to 230 ps with that slew. The inverters take the
# next larger drive, the two far buffers on the inject_double setting take larger twins, and three buffers
# that repair_design left beside each other on two of these nets, with 0.6 to 2.4 fF between them, come out.
# The inject_double register's delay cell stays on its scan path alone. A what-if on the flat netlist with
# these changes read every write-data input at +28.2 ps or better, hold there at FF at +260 ps or better.

# Drive the east write-bus copy's long nets harder
eco_resize _16305_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16309_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16315_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16327_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16339_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16345_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16371_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16411_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16418_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16427_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16455_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16461_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16471_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16532_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16550_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16628_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16642_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16528_ INVx3_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16540_ INVx3_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16646_ INVx3_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16649_ INVx3_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16684_ INVx4_ASAP7_75t_R INVx8_ASAP7_75t_R
eco_resize place9978 BUFx5_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Drive the inject_double setting's far loads harder
eco_resize place9785 BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L
eco_resize eco2_slew_repeater_61_1 BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
eco_reconnect _17302_/A _01489_

# Take out buffers that stand beside each other
eco_remove place10798 BUFx3_ASAP7_75t_L
eco_remove wire12863 BUFx16f_ASAP7_75t_R
eco_remove wire12175 BUFx16f_ASAP7_75t_R

# Delay bank 1's read data into the collector
# Flat timing at FF read hold down to -7.0 ps on bank 1's read data into the collector's read-data registers,
# where the top's sign-off on the views kept 14.5 ps. The bank's fast view gives its read-data outputs about
# 17 ps more clock-to-output than the flat netlist does, and the collector's fast view about 4 ps less hold at
# its pins. Each net with less than 5 ps of flat hold takes a delay cell in the channel beside the collector's
# pin, where setup at SS keeps over 500 ps. rd_data[639] (+4.7 ps) is left as it is: its pin takes 15.9 fF in
# the view, which would bring the delay cell's edge to about 380 ps at SS, over the 320 ps limit.
eco_insert eco8_hold_981 HB1xp67_ASAP7_75t_R {bank_read_data\[981\]} 222.200 167.500 {{u_collector/rd_data[981]}}
eco_insert eco8_hold_1002 HB1xp67_ASAP7_75t_R {bank_read_data\[1002\]} 220.100 167.500 {{u_collector/rd_data[1002]}}
eco_insert eco8_hold_993 HB1xp67_ASAP7_75t_R {bank_read_data\[993\]} 221.000 167.500 {{u_collector/rd_data[993]}}
eco_insert eco8_hold_1010 HB1xp67_ASAP7_75t_R {bank_read_data\[1010\]} 219.400 167.500 {{u_collector/rd_data[1010]}}
eco_insert eco8_hold_1005 HB1xp67_ASAP7_75t_R {bank_read_data\[1005\]} 219.900 167.500 {{u_collector/rd_data[1005]}}
eco_insert eco8_hold_977 HB1xp67_ASAP7_75t_R {bank_read_data\[977\]} 222.500 167.500 {{u_collector/rd_data[977]}}
eco_insert eco8_hold_1001 HB1xp67_ASAP7_75t_R {bank_read_data\[1001\]} 220.200 167.500 {{u_collector/rd_data[1001]}}
eco_insert eco8_hold_1006 HB1xp67_ASAP7_75t_R {bank_read_data\[1006\]} 219.800 167.500 {{u_collector/rd_data[1006]}}
eco_insert eco8_hold_943 HB1xp67_ASAP7_75t_R {bank_read_data\[943\]} 225.800 167.500 {{u_collector/rd_data[943]}}
eco_insert eco8_hold_991 HB1xp67_ASAP7_75t_R {bank_read_data\[991\]} 221.200 167.500 {{u_collector/rd_data[991]}}
eco_insert eco8_hold_995 HB1xp67_ASAP7_75t_R {bank_read_data\[995\]} 220.800 167.500 {{u_collector/rd_data[995]}}
eco_insert eco8_hold_997 HB1xp67_ASAP7_75t_R {bank_read_data\[997\]} 220.600 167.500 {{u_collector/rd_data[997]}}
eco_insert eco8_hold_944 HB1xp67_ASAP7_75t_R {bank_read_data\[944\]} 225.700 167.500 {{u_collector/rd_data[944]}}
eco_insert eco8_hold_999 HB1xp67_ASAP7_75t_R {bank_read_data\[999\]} 220.400 167.500 {{u_collector/rd_data[999]}}
eco_insert eco8_hold_1000 HB1xp67_ASAP7_75t_R {bank_read_data\[1000\]} 220.300 167.500 {{u_collector/rd_data[1000]}}
eco_insert eco8_hold_1007 HB1xp67_ASAP7_75t_R {bank_read_data\[1007\]} 219.700 167.500 {{u_collector/rd_data[1007]}}
eco_insert eco8_hold_996 HB1xp67_ASAP7_75t_R {bank_read_data\[996\]} 220.700 167.500 {{u_collector/rd_data[996]}}
eco_insert eco8_hold_939 HB1xp67_ASAP7_75t_R {bank_read_data\[939\]} 226.200 167.500 {{u_collector/rd_data[939]}}
eco_insert eco8_hold_1004 HB1xp67_ASAP7_75t_R {bank_read_data\[1004\]} 219.900 167.500 {{u_collector/rd_data[1004]}}
eco_insert eco8_hold_587 HB1xp67_ASAP7_75t_R {bank_read_data\[587\]} 260.000 167.500 {{u_collector/rd_data[587]}}
eco_insert eco8_hold_601 HB1xp67_ASAP7_75t_R {bank_read_data\[601\]} 258.600 167.500 {{u_collector/rd_data[601]}}
eco_insert eco8_hold_985 HB1xp67_ASAP7_75t_R {bank_read_data\[985\]} 221.800 167.500 {{u_collector/rd_data[985]}}
eco_insert eco8_hold_1008 HB1xp67_ASAP7_75t_R {bank_read_data\[1008\]} 219.600 167.500 {{u_collector/rd_data[1008]}}
eco_insert eco8_hold_942 HB1xp67_ASAP7_75t_R {bank_read_data\[942\]} 225.900 167.500 {{u_collector/rd_data[942]}}
eco_insert eco8_hold_960 HB1xp67_ASAP7_75t_R {bank_read_data\[960\]} 224.200 167.500 {{u_collector/rd_data[960]}}
eco_insert eco8_hold_940 HB1xp67_ASAP7_75t_R {bank_read_data\[940\]} 226.100 167.500 {{u_collector/rd_data[940]}}
