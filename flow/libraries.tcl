foreach library $::env(SS_LIBS) {
  read_liberty $library
}
