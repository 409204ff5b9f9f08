run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
synthesis-1,c183c26,synthesis,11,0,,,,13497.3,50640
place-1,c8ba70b,global-place,,,,,,,
place-2,c8ba70b,place,44.5,0,,0,,14943,53667
place-3,a686bee,place,43.4,0,-5.9,0,,14943,53667
place-4,a686bee,place,53.0,0,-6.0,0,,14881,
place-5,4375e35,place,52.9,0,-6.0,0,,14881,52474
place-6,601e57f,place,55.4,0,19.8,0,,14958,53340
place-7,f34faa3,place,44.5,0,10.0,0,,14918,53177
place-8,281059b,place,38.1,0,13.3,0,,14915,
place-9,b1f25b8,place,62.2,0,21.5,0,,14951,53167
place-10,b2401ad,place,52.5,0,23.3,0,,14941,53169
place-11,030e94c,global-place,,,,,,,
be-t1,,cts,,,,,,,
be-t2,,route,22.1,0,-8.0,396,0,,
be-t3,,final,26.9,0,11.4,0,0,15472,
be-1,7759a08,final,40.0,0,-31.5,0,0,15472,58928
be-2,c7bd60d,final,43.3,0,7.6,0,0,15504,59178
be-3,c7bd60d,eco,42.9,0,7.6,0,0,15524,59423
be-t4,23472ec,eco,26.9,0,11.9,0,0,,
so-1,9123342,signoff,43.3,0,7.6,0,0,15504,59178
so-2,b4f5e00,signoff,43.3,0,7.6,0,0,15504,59178
synthesis-2,5f743b8,synthesis,13,0,,,,13500.9,51072
be-4,5f743b8,final,28.6,0,4.3,0,0,15623,
be-5,48bf950,final,43.7,0,12.5,0,0,,
synthesis-3,5546103,synthesis,15,0,,,,13498.2,50619
so-3,5546103,signoff,74.6,0,9.6,0,0,15605,59881
be-6,ffc7d2a,final,74.8,0,11.4,0,,15656,60779
be-7,ffc7d2a,final,74.4,0,7.7,0,,15531,59272
be-8,ffc7d2a,final,34.7,0,8.5,0,,15481,58481
be-9,f7863db,final,74.3,0,8.0,0,,15469,58471
so-4,ba91c92,signoff,79.8,0,7.9,0,0,,58463
so-5,0cf547a,signoff,79.8,0,7.9,0,0,,58463
vw-1,c08c2dd,views,,,,,,,
vw-2,c08c2dd,views,,,,,,,
so-6,775578a,signoff,79.8,0,7.9,0,0,,58463
so-7,239bc20,signoff,79.8,0,7.9,0,0,,58463
be-10,b0fdb3e,cts,,,,,,,
be-11,b0fdb3e,final,32.1,0,5.7,,,,
be-12,b0fdb3e,cts,,,,,,,
be-13,b0fdb3e,final,24.3,0,7.1,,,,
be-14,5370dfa,final,67.2,0,7.7,,,,56868
so-p1,5370dfa,signoff-partial,77.6,0,7.3,,,,
so-8,54a8e9e,signoff,77.6,0,7.3,0,0,,56868
ho-1,af2e1a2,hold-classes,,,,,,,58463
ho-3,5b69a51,hold-classes,,,,,,,56868
so-9,5b69a51,signoff,77.6,0,7.3,0,0,,56868
pw-1,ec30ae9,power-check,,,,,,,
pw-3,ec30ae9,power-idle,,,,,,,
pw-5,6eaff75,power-idle,,,,,,,
try-1,7bda195,signoff,74.9,0,2.5,0,0,,57521
so-10,7d87487,signoff,74.9,0,2.5,0,0,,57521
ho-4,9de9b4c,hold-classes,,,,,,,56868
ho-5,9de9b4c,hold-classes,,,,,,,58463
ho-8,09b41b1,hold-classes,,,,,,,56868
ho-9,09b41b1,hold-classes,,,,,,,58463
ho-11,61f1cd3,hold-classes,,,,,,,57521
bl-1,0bcd671,base-layers,,,,,,,
bl-2,0bcd671,base-layers-faults,,,,,,,
bl-3,87c1d0c,base-layers,,,,,,,
ec-1,dba843d,metal-eco,67.7,0,6.8,,0,,57521
tr-1,dba843d,signoff-partial,74.9,0,2.5,0,0,,57521
pw-8,7d87487,power-idle,,,,,,,
pw-9,a9ded77,power-idle,,,,,,,
so-11,c4a8998,signoff,74.9,0,2.5,0,0,,57521
drc-23,61f1cd3,signoff-drc,,,,,0,,
drc-24,61f1cd3,signoff-drc,,,,,0,,
drc-19,61f1cd3,signoff-drc,,,,,0,,
drc-10,61f1cd3,signoff-drc,,,,,0,,
drc-7,61f1cd3,signoff-drc,,,,,0,,
drc-1,61f1cd3,signoff-drc,,,,,0,,
drc-9,61f1cd3,signoff-drc,,,,,0,,
drc-8,61f1cd3,signoff-drc,,,,,0,,
drc-2,61f1cd3,signoff-drc,,,,,0,,
drc-17,61f1cd3,signoff-drc,,,,,0,,
ec-2,5c21045,metal-eco,67.7,0,6.8,,0,,57521
ee-1,4e56365,eco-equiv,,,,,,,
ee-2,4e56365,eco-equiv-base,,,,,,,
so-12,ab8d08b,signoff,74.9,0,2.5,0,0,,57521
ml-1,9fb88bf,changed-layers,,,,,,,
so-13,4e343f9,signoff,74.9,0,2.5,0,0,,57521
ck-2,4e56365,eco-checks,,,,,,,
so-14,af00c5d,signoff,74.9,0,2.5,0,0,,57521
drc-e24,ab8d08b,signoff-drc,,,,,0,,
drc-e18,ab8d08b,signoff-drc,,,,,0,,
drc-e6,4e343f9,signoff-drc,,,,,0,,
drc-e42,9bf7db5,signoff-drc,,,,,0,,
drc-e111,248f449,signoff-drc,,,,,0,,
be-15,d15ada2,layout,65.5,0,7.7,0,,,
be-16,dadcf34,layout,50.4,0,7.8,0,,,
sl-1,dadcf34,signoff-slack,61.6,0,7.7,,,,
be-17,91969a0,layout,79.5,0,8.2,0,,,
be-18,91969a0,layout,92.0,0,5.5,0,,,
be-19,91de553,layout,91.2,0,7.7,0,,,
er-1,36996bf,eco-ready,,,,,,,
ho-12,91de553,hold-classes,,,,,,,
so-p2,baab128,signoff-partial,99.7,0,7.8,,0,8872.5,57514
so-15,db4d041,signoff,99.7,0,7.8,0,0,8872.5,57514
drc14-2,baab128,signoff-drc,,,,,0,,
drc14-19,baab128,signoff-drc,,,,,0,,
drc14-28,baab128,signoff-drc,,,,,0,,
drc14-15,baab128,signoff-drc,,,,,0,,
drc14-8,baab128,signoff-drc,,,,,0,,
drc14-7,baab128,signoff-drc,,,,,0,,
drc14-14,baab128,signoff-drc,,,,,0,,
drc14-11,baab128,signoff-drc,,,,,0,,
drc14-1,baab128,signoff-drc,,,,,0,,
drc14-9,baab128,signoff-drc,,,,,0,,
pw-10,6eef2c9,power-check,,,,,,,
pw-11,6eef2c9,power-idle,,,,,,,
hm-1,db21dcc,mutants-fail-seen,,,,,,,
ci-9,df5f465,ci,,,,,,,
so-16,df5f465,signoff,99.7,0,7.8,0,0,8872.5,57514
hs-7,e72f5ca,held-state-faults,,,,,,,
ci-10,e72f5ca,ci,,,,,,,
ci-11,c323b3a,ci,,,,,,,
gt-1,2206ab3,grade-trial,-42.2,-13216,,,,,
synthesis-fast-1,9eecddd,synthesis,-3,0,,,,13574.8,51260
be-20,9eecddd,layout,28.3,0,7.7,0,,,
sl-2,9eecddd,signoff-partial,35.3,0,4.9,,,,
bench-2,9eecddd,bench,,,,,,,
so-17,94cedc2,signoff,35.3,0,4.9,0,0,8972.2,57523
pw-12,94cedc2,power-check,,,,,,,
ho-13,94cedc2,hold-classes,,,,,,,
ho-14,94cedc2,hold-classes,,,,,,,
pw-13,41d128c,power-idle,,,,,,,
pp-1,41d128c,port-paths,36.0,0,12.4,,,,
ci-12,41d128c,ci,,,,,,,
rb-1,df5f465,layout,,,,,,,
so-18,5a9fe0d,signoff,,,,,,,
so-19,5f641a6,signoff,35.3,0,4.9,0,0,8972.2,57523
drc20-2,94cedc2,signoff-drc,,,,,0,,
drc20-19,94cedc2,signoff-drc,,,,,0,,
drc20-9,94cedc2,signoff-drc,,,,,0,,
drc20-17,5a9fe0d,signoff-drc,,,,,0,,
drc20-15,5f641a6,signoff-drc,,,,,0,,
drc20-28,5f641a6,signoff-drc,,,,,0,,
drc20-24,5f641a6,signoff-drc,,,,,0,,
ci-13,d79fa4c,ci,,,,,,,
drc20-8,5f641a6,signoff-drc,,,,,0,,
drc20-14,5f641a6,signoff-drc,,,,,0,,
drc20-11,5f641a6,signoff-drc,,,,,0,,
lt-1,9aed5c1,layout,-31.7,,7.4,0,,,
be-21,ea6847b,layout,86.6,0,7.3,0,,,
be-22,ea6847b,layout,37.7,0,8.1,0,,,
so-20,48aa1f0,signoff,93.5,0,7.2,0,0,8659.4,55428
so-20-fast,48aa1f0,signoff,36.3,0,7.8,0,0,8814.5,56934
ci-14,48aa1f0,ci,,,,,,,
so-21,bda1633,signoff,93.5,0,7.2,0,0,8659.4,55428
so-21-fast,bda1633,signoff,36.3,0,7.8,0,0,8814.5,56934
drc21-base-23,acd46cd,signoff-drc,,,,,0,,
drc21-base-28,acd46cd,signoff-drc,,,,,0,,
drc21-base-2,acd46cd,signoff-drc,,,,,0,,
drc21-base-19,acd46cd,signoff-drc,,,,,0,,
drc21-base-9,acd46cd,signoff-drc,,,,,0,,
drc21-base-8,acd46cd,signoff-drc,,,,,0,,
drc21-base-24,acd46cd,signoff-drc,,,,,0,,
drc21-base-14,acd46cd,signoff-drc,,,,,0,,
drc21-base-17,acd46cd,signoff-drc,,,,,0,,
drc21-fast-23,acd46cd,signoff-drc,,,,,0,,
drc21-fast-7,acd46cd,signoff-drc,,,,,0,,
drc21-fast-20,acd46cd,signoff-drc,,,,,0,,
drc21-fast-15,acd46cd,signoff-drc,,,,,0,,
drc21-fast-10,acd46cd,signoff-drc,,,,,0,,
drc21-fast-19,acd46cd,signoff-drc,,,,,0,,
drc21-fast-28,acd46cd,signoff-drc,,,,,0,,
drc21-fast-2,acd46cd,signoff-drc,,,,,0,,
drc21-fast-14,acd46cd,signoff-drc,,,,,0,,
drc21-fast-5,acd46cd,signoff-drc,,,,,0,,
ci-15,acd46cd,ci,,,,,,,
ci-16,8007652,ci,,,,,,,
be-23,e01e3b8,layout,85.1,0,7.4,0,,,
be-24,e01e3b8,layout,14.1,0,7.0,0,,,
so-22,dddbca9,signoff,97.9,0,5.4,0,0,8617.5,54931
so-22-fast,dddbca9,signoff,13.2,0,7.2,0,0,8821.2,57475
so-23,5398229,signoff,97.9,0,5.4,0,0,8617.5,54931
so-23-fast,5398229,signoff,13.2,0,7.2,0,0,8821.2,57475
drc22-base-23,5398229,signoff-drc,,,,,0,,
drc22-base-1,5398229,signoff-drc,,,,,0,,
drc22-base-2,5398229,signoff-drc,,,,,0,,
drc22-base-14,5398229,signoff-drc,,,,,0,,
drc22-base-8,5398229,signoff-drc,,,,,0,,
drc22-base-17,5398229,signoff-drc,,,,,0,,
drc22-base-19,5398229,signoff-drc,,,,,0,,
drc22-base-28,5398229,signoff-drc,,,,,0,,
drc22-base-9,5398229,signoff-drc,,,,,0,,
drc22-base-11,5398229,signoff-drc,,,,,0,,
drc22-base-7,5398229,signoff-drc,,,,,0,,
drc22-fast-8,5398229,signoff-drc,,,,,0,,
drc22-fast-19,5398229,signoff-drc,,,,,0,,
drc22-fast-23,5398229,signoff-drc,,,,,0,,
drc22-fast-9,5398229,signoff-drc,,,,,0,,
drc22-fast-24,5398229,signoff-drc,,,,,0,,
drc22-fast-10,5398229,signoff-drc,,,,,0,,
drc22-fast-2,5398229,signoff-drc,,,,,0,,
drc22-fast-28,5398229,signoff-drc,,,,,0,,
drc22-fast-17,5398229,signoff-drc,,,,,0,,
drc22-fast-15,5398229,signoff-drc,,,,,0,,
ci-17,5e54777,ci,,,,,,,
