/^  OBS$/,/^  END$/{
/^    LAYER M[1-7] ;$/a RECT 0 0 205.2 205.2 ;
}
