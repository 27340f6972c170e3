# ----------------------------------------------------------------------------
# low_phase_foreign_nets.sed
# Parasitics whose nets and instances the layout lacks
# ----------------------------------------------------------------------------
/^\*NAME_MAP/,/^\*PORTS/s/^\(\*[0-9][0-9]* \)/\1other_/
