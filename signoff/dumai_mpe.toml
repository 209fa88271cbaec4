# ============================================================================
# dumai_mpe.toml : sign-off configuration of the chip
# ============================================================================

include = "signoff/dumai_mpe.limits.toml"
design  = "design.json"

[files]
synth = "build/dumai_mpe/synth.v"
odb   = "build/dumai_mpe/final.odb"
gds   = "build/dumai_mpe/final.gds"

# ----------------------------------------------------------------------------
# Corners: the cell Liberty that the flow and the hand-off views read (flow/setup.tcl), with the pad
# library beside it. The kit's default cell Liberty for sign-off is an earlier release of the same
# library, with cell delays up to 5 % shorter at slow; make libraries checks that the two lists agree.
# ----------------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
lib       = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
lib       = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
lib       = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ----------------------------------------------------------------------------
# Timing cases
# ----------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["u_pad_*/u_cell/pad"]
reason = "every output drives the board's 10 pF, above the pad's Liberty capacitance limit but inside its delay tables"

# ----------------------------------------------------------------------------
# Crossings: asynchronous pins and resets
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi_target.*", "u_core.u_tap.bist_start_toggle_reg"]
modes  = ["func", "bist"]
reason = "The SPI flops and the TAP's BIST start toggle take rst_n without a synchronizer, because their clocks run only during a frame or a scan. At the release of rst_n the SPI frame logic is still held by the block flag, and the request and acknowledge flops have their reset value at D, so none of them changes on a clock edge near the release. The start toggle changes only in Update-DR, which the TAP cannot reach within two tap_tck edges of a reset."

[[crossing]]
scheme = "other"
from   = ["u_core.u_spi_target.block_reg"]
to     = ["u_core.u_spi_target.bit_count[*]_reg", "u_core.u_spi_target.shift_in[*]_reg", "u_core.u_spi_target.read_shift[*]_reg", "u_core.u_spi_target.spi_miso_reg"]
modes  = ["func", "bist"]
reason = "The SPI frame logic is reset while spi_cs_n is high or the block flag is set. The flag falls a few core cycles after the deselect flop clears, which happens while spi_cs_n is high, well inside the 100 ns between frames, or, after rst_n, before the first rising edge of spi_sclk of a frame already selected. Then the release can meet that first edge, but only bit 0 of the bit count and of the shift register can change on it, so the frame is taken whole or shifted by one bit, and a shifted frame never reaches its 32nd bit and writes nothing. Every other release is the falling edge of spi_cs_n, timed as recovery against spi_sclk with the SPI port's 40 ns input budget."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_target.selected_reg"]
modes  = ["func", "bist"]
reason = "The deselect flop is cleared while spi_cs_n is high and set by the first rising edge of spi_sclk of a frame. The core synchronizes it to clear the block flag that a frame cut by the release of rst_n leaves set."

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "rst_n is asserted asynchronously and released through a two-stage synchronizer in the clk domain, in the pi_clk domain and, together with tap_trst_n, in the tap_tck domain."

[[crossing]]
scheme = "reset"
from   = ["tap_trst_n"]
modes  = ["func", "bist"]
reason = "tap_trst_n is asserted asynchronously and released through a two-stage synchronizer on tap_tck, so the TAP stays in Test-Logic-Reset for two edges after the release."

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "Test mode hands every reset, the synchronizers' included, straight to rst_n through the test muxes, so that the tester controls it. The tester holds rst_n high through shift and capture and asserts or releases it only with clk stopped, so no flop sees its release near a clock edge; the SDC bounds the release by a maximum delay of one core period."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.port_hold_reg", "u_core.u_pi_hold_sync.q_reg"]
reason = "CORE_RESET, PORT_RESET and a running BIST are gathered in one core flop, whose level crosses to pi_clk through two flops and clears the pi_clk side of the pixel ports synchronously, so the po_ outputs change only on pi_clk. The synchronized level returns to clk through two more flops, and the output FIFO takes no word until it has fallen there, so a result sent after the hold is never discarded on the pi_clk side."

# ----------------------------------------------------------------------------
# Crossings: flags, toggles and Gray pointers
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_target.write_request_reg", "u_core.u_spi_target.read_request_reg"]
reason = "A write and a read each toggle their own request flag, and the core detects a change after two flops. The SPI side toggles a flag only once the synchronized acknowledge of its previous request has arrived, so no change is undone before the core has seen it."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_target.write_ack_reg", "u_core.u_spi_target.read_ack_reg"]
reason = "The core acknowledges each write and each read on its own toggle, which the SPI side synchronizes on spi_sclk. With clk running a read acknowledge arrives before the 16th rising edge. A later one only marks the read as served after its frame has returned 0."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_tap.bist_start_toggle_reg"]
reason = "An update of BIST_CTRL toggles the start bit, and the BIST engine starts on the change after two core flops."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_bist.done_reg"]
reason = "The BIST done level is synchronized into the TAP, where it also qualifies the fail bits."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_pixel_in.u_fifo.write_gray[*]_reg"]
reason = "Gray-coded write pointer of the input FIFO, one bit changes at a time."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_pixel_in.u_fifo.read_gray[*]_reg", "u_core.u_pixel_in.u_fifo.read_count[4]_reg"]
reason = "Gray-coded read pointer of the input FIFO. Its top bit equals the top bit of the binary count, and synthesis keeps one flop for both."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_pixel_out.u_fifo.write_gray[*]_reg"]
reason = "Gray-coded write pointer of the output FIFO, one bit changes at a time."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_pixel_out.u_fifo.read_gray[*]_reg", "u_core.u_pixel_out.u_fifo.read_count[4]_reg"]
reason = "Gray-coded read pointer of the output FIFO. Its top bit equals the top bit of the binary count, and synthesis keeps one flop for both."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_pixel_in.overflow_toggle_reg"]
reason = "Each beat lost to a full input FIFO toggles this flag, and the core turns the change into the OVERFLOW event."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_pixel_out.sent_toggle_reg"]
reason = "The last beat of each result toggles this flag, and the core turns the change into the TILE_DONE event."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_pixel_out.cut_reg"]
reason = "A level that rises when a port hold cuts a result on the pi_clk side and holds until the hold ends. The core turns its rise into BIST_ABORT while BIST runs."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_pixel_in.core_ready_reg"]
reason = "A level that rises once the core side of the input port leaves reset. Beats are accepted only after it has crossed."

# ----------------------------------------------------------------------------
# Crossings: held data
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "qualified"
from   = ["u_core.u_pixel_in.u_fifo.entry[*]_reg"]
reason = "Input FIFO words are written on the same write-clock edge that publishes the write pointer covering them. The read side takes a word two read-clock edges after its first synchronizer stage first samples that pointer, so the word has been stable for two read periods."

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_pixel_out.u_fifo.entry[*]_reg"]
reason = "Output FIFO words are written on the same write-clock edge that publishes the write pointer covering them. The read side takes a word two read-clock edges after its first synchronizer stage first samples that pointer, so the word has been stable for two read periods."

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_target.write_address[*]_reg", "u_core.u_spi_target.write_data[*]_reg", "u_core.u_spi_target.read_address[*]_reg"]
reason = "A write's address and data, and a read's address, are set at or before the SPI edge that toggles their request, and hold until its acknowledge has crossed back. The core takes them on the synchronized toggle."

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_target.read_data[*]_reg"]
reason = "Read data is loaded before the acknowledge toggles and holds until the next request. The shift register takes it at the 16th edge only once the synchronized acknowledge matches the request."

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_bist.fail_reg", "u_core.u_bist.fail_bits[*]_reg"]
reason = "The fail bits are set in the same cycle as done and hold until the next start. The TAP captures them only while the synchronized done flag is 1."

# ----------------------------------------------------------------------------
# Scan added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["pi_data"]
stage  = "layout"
reason = "Scan flops, their SCD and SCE pins, the lockup latches and one output mux for each of the 16 chains are added after synthesis. The chains enter at pi_data, whose pads now also feed the first scan flops. They leave at po_data through the output muxes, which pass the pixel data while test_mode is 0, so po_data stays compared."

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "Lockup latches (sg13g2_dllrq_1, RESET_B tied high) hold the data where a chain passes from a pi_clk, spi_sclk or tap_tck flop to a clk flop, and ahead of a chain whose head is a falling-edge flop, so that its length does not depend on the tester's edge. They are transparent while their clock is low and matter only in shift."

# ----------------------------------------------------------------------------
# Bench with a stuck SRAM cell
# ----------------------------------------------------------------------------
# The design's bench never reaches inside the chip, so these runs bind a wrapper into the SRAM model that holds
# one cell of one macro stuck. March C- must then set bist_fail and exactly that macro's bit of BIST_STATUS.
[[extra_bench]]
top       = "mpe_tb"
files     = ["tb/mpe_pins.sv", "tb/mpe_tb_pkg.sv", "tb/mpe_bench.sv", "tb/mpe_tb.sv", "tb/mpe_stuck_cell.sv"]
timescale = "1ns/1ps"
plusargs  = [
  "+test=bist_fault +stuck_macro=0 +stuck_address=165 +stuck_bit=37 +stuck_value=0",
  "+test=bist_fault +stuck_macro=8 +stuck_address=451 +stuck_bit=12 +stuck_value=1",
]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Full load is the workload's steady streaming window, between the figures that the bench prints
[power]
workload = "test=workload"
from_ns  = "power_start_ns"
to_ns    = "power_end_ns"
