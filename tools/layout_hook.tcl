# Every stage aims its repairs and reports at the sign-off timing of the same constraints.
set_signoff_aim
