# scan flops taken out of the floorplan, so the core is far too large for the rest
/^    - [^ ]* SDFHx[0-9]*_ASAP7_75t_[A-Z]* /d
