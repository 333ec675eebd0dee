# VIA RESISTANCE
# The kit's technology LEF gives its cut layers no resistance, so extraction
# would take every via as a short. The platform's via figures, in ohms, go on
# the cut layers before extraction. V9, which the platform leaves out, takes
# the figure of V8.
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
