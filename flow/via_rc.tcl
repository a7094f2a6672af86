# Via resistances of the technology LEF
# The platform's figures are a tenth of the LEF's, which the extraction uses.
# With them, extracted setup came out 0.6 to 0.85 ns worse than the global
# route's estimate (lanes 12 and 13); with the LEF's, the estimate of lane 14's
# global route came within 0.05 ns of lane 13's extraction.
foreach {via ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $via -resistance [expr {$ohms * 1e-3}]
}
