# every RVT logic cell turned into its SLVT twin
/^COMPONENTS/,/^END COMPONENTS/ {
  /TAPCELL\|FILLER\|DECAP/! s/\(_ASAP7_75t\)_R /\1_SL /
}
