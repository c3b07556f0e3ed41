# Before global routing

# The detailed router finds every pin's access points again on its own, and
# at this size each pass takes about 25 minutes on 8 threads, so global
# routing goes by the pin shapes alone.
rename pin_access wfe_pin_access_unused
proc pin_access { args } {
  utl::info FLW 230 "Pin access left to the detailed router."
}
