# Brackley-FRC speed grade fast, functional mode
# The release constraints at the fast part's core period (constraints/frc_period.sdc): every bound that the
# core clock sets follows from it.
set frc_grade fast
source constraints/frc_func.sdc
