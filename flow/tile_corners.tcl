# Setup is repaired at SS and hold at FF, in one session.
define_corners ss ff
foreach library $::env(SS_LIBS) {
  read_liberty -corner ss $library
}
foreach library $::env(FF_LIBS) {
  read_liberty -corner ff $library
}
