/^    LAYER OVERLAP ;$/,/^  END$/{
/RECT/d
}
