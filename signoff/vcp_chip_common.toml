# Sign-off settings that every level shares

# The layout is built on the kit's own technology LEF, whose top vias
# (viaTop1Array, viaTop2Array) the flow platform's copy lacks.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"]

# pads' timing views, beside the locked corners
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Power over the steps of one workload run in which every stage from issue to
# compare is busy in every lane, the peak that the IR-drop limit names
[power]
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

# The scan ports carry nothing outside the test modes, and the limits give them
# no budget there. Half a clk period keeps them constrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.725]
output_ns = [0.0, 0.0]

# spi_cs_n clocks the SPI armed flag; its shortest cycle is one frame
[[timing.clock]]
name = "spi_cs_n"
period_ns = 4600.0
uncertainty_ns = [0.05, 0.225]

# The board's 10 pF load on every output lies beyond the output pads' own
# slew and capacitance limits; their tables still cover it.
[[timing.macro_pin]]
name = ["u_pad_vital_out_*/pad", "u_pad_fault_n/pad", "u_pad_spi_miso/pad", "u_pad_scan_out_*/pad", "u_pad_mbist_done/pad", "u_pad_mbist_fail/pad"]
reason = "10 pF board load on a 16 mA output pad, beyond its Liberty limits but inside its delay tables"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# crossings between spi_sck and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.req_toggle"]
reason = "the SPI request toggle flips once per decoded frame and enters clk through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_command*", "u_core.u_spi.req_address*", "u_core.u_spi.req_data*"]
reason = "the request fields settle a frame before the toggle moves, and the host interface reads them only after the synchronized toggle has changed"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
reason = "an outside pin, synchronized into clk to qualify the response"

# In the scan modes the synchronizer's last stage is a scan flop, whose
# multiplexer takes the sampled scan enable and the chain.
[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_core.u_host.u_select_sync*"]
modes = ["shift", "capture"]
reason = "in the scan modes the tester holds spi_cs_n still and the test constraints time it against tck_g3; the synchronizer's last stage shifts through its scan multiplexer, whose select is the sampled scan enable that these modes time"

[[crossing]]
scheme = "other"
from = ["u_core.u_host.response*", "u_core.u_host.gen_slice*"]
to = ["u_core.u_spi.shift_register*", "u_core.u_spi.spi_miso*"]
reason = "the response changes only while the synchronized spi_cs_n is high, and the SPI slave loads it on a frame's first spi_sck edge, at least 50 ns after spi_cs_n falls; the bench's reset_transfer and sharing runs read it in every phase"

# chip select in the SPI domain
[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_core.u_spi.bit_count*", "u_core.u_spi.shift_register*", "u_core.u_spi.spi_miso*"]
reason = "spi_cs_n high holds the frame logic in reset; it is released at least 50 ns before the first spi_sck edge, while spi_sck is idle"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.armed"]
reason = "the armed flag is set by the falling spi_cs_n at least 50 ns before the first spi_sck edge and read on the 88th edge, so it is still for the whole frame"

# reset
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*", "u_core.u_checker.test_entry*"]
modes = ["func", "mbist"]
reason = "the SPI frame logic and the armed flag are cleared by rst_n directly, because spi_sck runs only inside frames and a synchronizer would lose the first bits; the test-entry flag is cleared only while the pin and the core reset are both low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously, released through two-stage synchronizers on clk and tck; the SPI frame logic and the output registers clear at once"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in the scan modes the pin bypasses the synchronizers and drives every register reset, held by the tester between frames"

# static mode pins
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "set before a test starts and held for the whole mode; its change sets the test-entry flag asynchronously, which forces the fault"

[[crossing]]
scheme = "static"
from = ["mbist_en"]
reason = "held high for the whole self-test and low otherwise; its rise starts the test and sets the test-entry flag asynchronously"
