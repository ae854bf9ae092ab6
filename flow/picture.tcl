foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells, macros and the clock wires, without the other nets and filler
save_image -width 640 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Instances/Physical/*} false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(PICTURE)
