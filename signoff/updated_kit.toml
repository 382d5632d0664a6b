# Corners of the updated kit. It differs from the installed one in its
# Liberty and its capacitance, which the extraction rules carry. Its LEFs
# stay out, because the released layouts that [frozen] reads hold cells that
# they no longer have.

[[corner]]
name = "slow_1p08V_125C"
lib = "build/kit/platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "build/kit/platform/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/kit/platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "build/kit/platform/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/kit/platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "build/kit/platform/IHP_rcx_patterns.rules"
