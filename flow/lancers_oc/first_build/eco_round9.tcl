# Kept for the record, outside the build and CI: this plan names cells of the first build's top (runs lancers_oc-15 to
# -19, RTL before commit d255abc) and runs only at commit 7ac0ee9, whose mk/top.mk has its make target
# (eco9-lancers_oc) and the ECO round files that it sources.
#
# Top ECO plan, ninth round: the rest of the east write-bus copy's long nets
# Flat timing of the eighth round's layout (run lancers_oc-19) met hold everywhere and read setup at SS down to
# -2.6 ps on bank 1's beat_data[188], a write-data net the eighth round had left at +15 ps or more, whose
# inverter (_16459_, INVx2) drives 20.9 fF to both banks' pins at 182 ps of slew. Every other inverter of the
# east copy under +30 ps of flat slack takes the next larger drive too, and the two BUFx16f that repair_design
# left beside each other on the failing net lose one. net9966 crossed 83 um on M3 and reaches the banks' delay
# cells at 316 to 322 ps of slew; it takes a guide of its own on M4 to M7.

# Drive the east write-bus copy's long nets harder
eco_resize _16459_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16357_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16401_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16356_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16573_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16456_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16577_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16522_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16574_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16445_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16409_ INVx2_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16277_ INVx3_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16624_ INVx3_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16284_ INVx3_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16621_ INVx3_ASAP7_75t_R INVx6_ASAP7_75t_R
eco_resize _16706_ INVx4_ASAP7_75t_R INVx8_ASAP7_75t_R
eco_resize _16729_ INVx4_ASAP7_75t_R INVx8_ASAP7_75t_R

# Take out a buffer that stands beside its twin
eco_remove wire12353 BUFx16f_ASAP7_75t_R

# Take the M3 net to both banks onto the upper layers
eco_guide net9966
