# DMU instance names

# SRAM master
set ::dmu_sram_master fakeram7_256x256

# Colors from west to east, with the banks of each
set ::dmu_colors {red green blue}
set ::dmu_bank_pattern(red,0) {u_red.u_store.u_bank0.*}
set ::dmu_bank_pattern(red,1) {u_red.u_store.u_bank1.*}
set ::dmu_bank_pattern(green,0) {u_green.u_store.u_bank0.*}
set ::dmu_bank_pattern(green,1) {u_green.u_store.u_bank1.*}
set ::dmu_bank_pattern(blue,0) {u_blue.u_store.u_bank0.*}
set ::dmu_bank_pattern(blue,1) {u_blue.u_store.u_bank1.*}

# Reset synchronizer flops, kept off the scan chains
set ::dmu_sync_pattern {*u_sync.*}

# Clock of each scan chain: 16 on clk, the last on axi_clk
set ::dmu_chain_clocks [concat [lrepeat 16 clk] axi_clk]
