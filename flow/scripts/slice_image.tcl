set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(IMAGE_DEF)

# cells and macro outlines only; grid and wires hidden
save_image -resolution 0.2 -display_option {Layers/* false} -display_option {Nets/* false} $::env(IMAGE_FILE)
