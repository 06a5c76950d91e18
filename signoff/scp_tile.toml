# Mannikin-SCP command tile
include = "signoff/scp_tile.limits.toml"
design = "designs/scp_tile.json"
# A routed tile of about 30,000 cells: every tool gets twice its time-out.
patience = 2

[files]
synth = "build/scp_tile/1_synth.v"
odb = "build/scp_tile/final.odb"
gds = "build/scp_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scp_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scp_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement; the RTL drives scan_out low"

# Every tile port is registered, and the top's side of each boundary path
# takes 65% of the period (the plan's timing budgets).
[[timing.port]]
name = "*"
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[coverage.exclude]]
module = "scp_lookup"
text = ["default: begin"]
reason = "the phase register holds only the six codes of phase_t, and no input leads to codes 6 and 7"

# Outputs and inputs that the specification fixes or ignores (Mannikin-SCP
# interface specification, "Completion entry", "Extent" and "Storage
# completion"). The list was taken from the structure check of the first
# full sign-off run and matched field by field against those tables.
[[allow]]
what = "constant_output"
names = ["cqe_data[127]", "cqe_data[126]", "cqe_data[125]", "cqe_data[124]", "cqe_data[123]",
         "cqe_data[122]", "cqe_data[121]", "cqe_data[112]", "cqe_data[95]", "cqe_data[94]",
         "cqe_data[93]", "cqe_data[92]", "cqe_data[91]", "cqe_data[90]", "cqe_data[89]",
         "cqe_data[88]", "cqe_data[87]", "cqe_data[63]", "cqe_data[62]", "cqe_data[61]",
         "cqe_data[60]", "cqe_data[59]", "cqe_data[58]", "cqe_data[57]", "cqe_data[56]",
         "cqe_data[55]", "cqe_data[54]", "cqe_data[53]", "cqe_data[52]", "cqe_data[51]",
         "cqe_data[50]", "cqe_data[49]", "cqe_data[48]", "cqe_data[47]", "cqe_data[46]",
         "cqe_data[45]", "cqe_data[44]", "cqe_data[43]", "cqe_data[42]", "cqe_data[41]",
         "cqe_data[40]", "cqe_data[39]", "cqe_data[38]", "cqe_data[37]", "cqe_data[36]",
         "cqe_data[35]", "cqe_data[34]", "cqe_data[33]", "cqe_data[32]"]
reason = "completion entry fields that the specification fixes at 0: reserved bits 127:124, SCT 123:121 (always generic), the phase tag P at 112, the nine zero bits of SQID at 95:87 and DW1 at 63:32"

[[allow]]
what = "constant_output"
names = ["cqe_data[119]", "cqe_data[118]", "cqe_data[117]"]
reason = "SC bits 4 to 6: the specification's status codes are 0x00, 0x01, 0x04, 0x0B and 0x80, none of which sets them"

[[allow]]
what = "constant_output"
names = ["cqe_data[31]", "cqe_data[30]", "cqe_data[29]", "cqe_data[28]", "cqe_data[27]",
         "cqe_data[26]", "cqe_data[25]", "cqe_data[24]", "cqe_data[23]", "cqe_data[22]",
         "cqe_data[21]", "cqe_data[20]", "cqe_data[19]", "cqe_data[18]", "cqe_data[17]",
         "cqe_data[16]", "cqe_data[15]", "cqe_data[14]", "cqe_data[13]", "cqe_data[12]"]
reason = "DW0 counts the command's descriptors; a command of at most 65,536 blocks, 32 blocks a descriptor and 16 extents a namespace has fewer than 2,100 (2,048 of 32 blocks, plus one more at each extent boundary), which the tile counts in 12 bits, so DW0 bits 31:12 are 0"

[[allow]]
what = "unread_input"
names = ["miss_rsp_data[126]", "miss_rsp_data[125]", "miss_rsp_data[124]", "miss_rsp_data[123]",
         "miss_rsp_data[122]", "miss_rsp_data[121]", "miss_rsp_data[120]"]
reason = "a fetched extent's namespace field (125:120) is ignored at install, where the tile writes its own namespace index, and bit 126 is reserved"

[[allow]]
what = "unread_input"
names = ["stc_data[31]", "stc_data[30]", "stc_data[29]", "stc_data[28]", "stc_data[27]",
         "stc_data[26]", "stc_data[25]", "stc_data[24]", "stc_data[15]", "stc_data[14]",
         "stc_data[7]", "stc_data[6]", "stc_data[5]"]
reason = "reserved fields of the storage completion (31:24, 15:14 and 7:5), which the specification says are ignored on input"
