/^  PIN VDD$/,/^  END VDD$/{
/^      LAYER M8 ;$/,/^      LAYER M9 ;$/{
/RECT/d
}
}
