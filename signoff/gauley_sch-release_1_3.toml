# ============================================================================
# gauley_sch-release_1_3.toml : sign-off of release 1.3, bench on 1.2
# ============================================================================
include = "signoff/gauley_sch.limits.toml"
design  = "eco/release_1_3.json"
patience = 4

# Release 1.3 changes only the bench, so its netlists and layout are release
# 1.2's, and release 1.2's synthesis is the reference for equivalence
[files]
synth = "build/release-1.2/flow/1_2_yosys.v"
odb   = "build/release-1.2/layout/6_final.odb"
gds   = "build/release-1.2/layout/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

# scan_en is timed in shift mode from release 1.2
[[mode]]
name = "shift"
sdc  = ["build/release-1.3/src/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Reset pin
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, two-stage synchronizer in u_reset_sync"

# In shift mode scan_en is no longer held by case analysis (section 15 of the
# Gauley-SCH specification), so the D input of the synchronizer's first stage
# is live behind its scan mux; the scheme judges that the raw reset reaches
# only that chain.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage1"]
modes  = ["shift"]
reason = "asynchronous reset pin into the two-stage synchronizer u_reset_sync, seen in shift mode now that scan_en is free there"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and stitched into 16 chains after placement"

# Inputs and outputs fixed by the interface
[[allow]]
what   = "unread_input"
names  = [
             "desc_data[8]", "desc_data[9]", "desc_data[10]", "desc_data[11]", "desc_data[24]", "desc_data[25]",
             "desc_data[26]", "desc_data[27]", "desc_data[40]", "desc_data[41]", "desc_data[42]", "desc_data[43]",
             "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[72]", "desc_data[73]",
             "desc_data[74]", "desc_data[75]", "desc_data[88]", "desc_data[89]", "desc_data[90]", "desc_data[91]",
             "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[120]", "desc_data[121]",
             "desc_data[122]", "desc_data[123]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "descriptor bits 11:8 are reserved, and an AHB-Lite slave that decodes only NONSEQ and SEQ ignores HTRANS[0], HBURST, HPROT and HMASTLOCK (sections 4.1 and 9.1 of the Gauley-SCH interface)"

[[allow]]
what   = "constant_output"
names  = [
             "grant_data[0]", "grant_data[1]", "grant_data[16]", "grant_data[17]", "grant_data[32]", "grant_data[33]",
             "grant_data[48]", "grant_data[49]", "grant_data[64]", "grant_data[65]", "grant_data[80]", "grant_data[81]",
             "grant_data[96]", "grant_data[97]", "grant_data[112]", "grant_data[113]"]
reason = "grant bits 1:0 are zero in every grant (section 11.1 of the Gauley-SCH interface)"

# Release 1.3's layout is release 1.2's, an ECO on the routed database of
# release 1.1, so its comparison is release 1.2's: start at release 1.1's
# database, as make eco-layout rebuilds it. The ECO removes the gate in front
# of each enqueue unit's gt_we register, which then takes the group-table write
# valid directly (section 15 of the Gauley-SCH specification); these eight
# removals are the change itself, and no other start cell moves.
[frozen]
start  = "build/eco/layout/6_final.odb"
keep   = ["placement", "pins", "pin_order", "outline"]
except = ["u_im[0].u_enqueue._6740_", "u_im[1].u_enqueue._6747_", "u_im[2].u_enqueue._6747_",
          "u_im[3].u_enqueue._6747_", "u_im[4].u_enqueue._6747_", "u_im[5].u_enqueue._6747_",
          "u_im[6].u_enqueue._6747_", "u_im[7].u_enqueue._6819_"]
reason = "release 1.3 changes only the bench (section 16 of the Gauley-SCH specification), so its layout is release 1.2's, an ECO on the routed database of release 1.1 (section 15): the new cells go into free sites, and no cell, pin or edge of release 1.1 moves"

# Release 1.2's ECO targets, which the same comparison measures (sections 15
# and 16 of the Gauley-SCH specification)
[[goal]]
figure = "cells_added"
max    = 36

[[goal]]
figure = "nets_rerouted"
max    = 114

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.118

# The CREDIT_ERR clear taken in every cycle but its own write's, planted in
# release 1.0's RTL before the copy is made; the credits run must fail on it
[[fault]]
patch = "eco/faults/credit_err_clear.patch"
build = "make --no-print-directory r13-src"
fails = "bench"
