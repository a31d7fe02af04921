# Slice bump feed points, written by scripts/write_bumps.tcl: do not edit
# Each bump feeds its rail's M9 strap at five points over its 16 um pad.
[power]
sources.VDD = [
  ["M9", 18.500, 16.800],
  ["M9", 18.500, 20.800],
  ["M9", 18.500, 24.800],
  ["M9", 18.500, 28.800],
  ["M9", 18.500, 32.800],
  ["M9", 18.500, 116.800],
  ["M9", 18.500, 120.800],
  ["M9", 18.500, 124.800],
  ["M9", 18.500, 128.800],
  ["M9", 18.500, 132.800],
  ["M9", 18.500, 216.800],
  ["M9", 18.500, 220.800],
  ["M9", 18.500, 224.800],
  ["M9", 18.500, 228.800],
  ["M9", 18.500, 232.800],
  ["M9", 18.500, 316.800],
  ["M9", 18.500, 320.800],
  ["M9", 18.500, 324.800],
  ["M9", 18.500, 328.800],
  ["M9", 18.500, 332.800],
  ["M9", 68.500, 66.800],
  ["M9", 68.500, 70.800],
  ["M9", 68.500, 74.800],
  ["M9", 68.500, 78.800],
  ["M9", 68.500, 82.800],
  ["M9", 68.500, 166.800],
  ["M9", 68.500, 170.800],
  ["M9", 68.500, 174.800],
  ["M9", 68.500, 178.800],
  ["M9", 68.500, 182.800],
  ["M9", 68.500, 266.800],
  ["M9", 68.500, 270.800],
  ["M9", 68.500, 274.800],
  ["M9", 68.500, 278.800],
  ["M9", 68.500, 282.800],
  ["M9", 118.500, 16.800],
  ["M9", 118.500, 20.800],
  ["M9", 118.500, 24.800],
  ["M9", 118.500, 28.800],
  ["M9", 118.500, 32.800],
  ["M9", 118.500, 116.800],
  ["M9", 118.500, 120.800],
  ["M9", 118.500, 124.800],
  ["M9", 118.500, 128.800],
  ["M9", 118.500, 132.800],
  ["M9", 118.500, 216.800],
  ["M9", 118.500, 220.800],
  ["M9", 118.500, 224.800],
  ["M9", 118.500, 228.800],
  ["M9", 118.500, 232.800],
  ["M9", 118.500, 316.800],
  ["M9", 118.500, 320.800],
  ["M9", 118.500, 324.800],
  ["M9", 118.500, 328.800],
  ["M9", 118.500, 332.800],
  ["M9", 168.500, 66.800],
  ["M9", 168.500, 70.800],
  ["M9", 168.500, 74.800],
  ["M9", 168.500, 78.800],
  ["M9", 168.500, 82.800],
  ["M9", 168.500, 166.800],
  ["M9", 168.500, 170.800],
  ["M9", 168.500, 174.800],
  ["M9", 168.500, 178.800],
  ["M9", 168.500, 182.800],
  ["M9", 168.500, 266.800],
  ["M9", 168.500, 270.800],
  ["M9", 168.500, 274.800],
  ["M9", 168.500, 278.800],
  ["M9", 168.500, 282.800],
  ["M9", 218.500, 16.800],
  ["M9", 218.500, 20.800],
  ["M9", 218.500, 24.800],
  ["M9", 218.500, 28.800],
  ["M9", 218.500, 32.800],
  ["M9", 218.500, 116.800],
  ["M9", 218.500, 120.800],
  ["M9", 218.500, 124.800],
  ["M9", 218.500, 128.800],
  ["M9", 218.500, 132.800],
  ["M9", 218.500, 216.800],
  ["M9", 218.500, 220.800],
  ["M9", 218.500, 224.800],
  ["M9", 218.500, 228.800],
  ["M9", 218.500, 232.800],
  ["M9", 218.500, 316.800],
  ["M9", 218.500, 320.800],
  ["M9", 218.500, 324.800],
  ["M9", 218.500, 328.800],
  ["M9", 218.500, 332.800],
  ["M9", 268.500, 66.800],
  ["M9", 268.500, 70.800],
  ["M9", 268.500, 74.800],
  ["M9", 268.500, 78.800],
  ["M9", 268.500, 82.800],
  ["M9", 268.500, 166.800],
  ["M9", 268.500, 170.800],
  ["M9", 268.500, 174.800],
  ["M9", 268.500, 178.800],
  ["M9", 268.500, 182.800],
  ["M9", 268.500, 266.800],
  ["M9", 268.500, 270.800],
  ["M9", 268.500, 274.800],
  ["M9", 268.500, 278.800],
  ["M9", 268.500, 282.800],
  ["M9", 318.500, 16.800],
  ["M9", 318.500, 20.800],
  ["M9", 318.500, 24.800],
  ["M9", 318.500, 28.800],
  ["M9", 318.500, 32.800],
  ["M9", 318.500, 116.800],
  ["M9", 318.500, 120.800],
  ["M9", 318.500, 124.800],
  ["M9", 318.500, 128.800],
  ["M9", 318.500, 132.800],
  ["M9", 318.500, 216.800],
  ["M9", 318.500, 220.800],
  ["M9", 318.500, 224.800],
  ["M9", 318.500, 228.800],
  ["M9", 318.500, 232.800],
  ["M9", 318.500, 316.800],
  ["M9", 318.500, 320.800],
  ["M9", 318.500, 324.800],
  ["M9", 318.500, 328.800],
  ["M9", 318.500, 332.800],
  ["M9", 368.500, 66.800],
  ["M9", 368.500, 70.800],
  ["M9", 368.500, 74.800],
  ["M9", 368.500, 78.800],
  ["M9", 368.500, 82.800],
  ["M9", 368.500, 166.800],
  ["M9", 368.500, 170.800],
  ["M9", 368.500, 174.800],
  ["M9", 368.500, 178.800],
  ["M9", 368.500, 182.800],
  ["M9", 368.500, 266.800],
  ["M9", 368.500, 270.800],
  ["M9", 368.500, 274.800],
  ["M9", 368.500, 278.800],
  ["M9", 368.500, 282.800],
  ["M9", 418.500, 16.800],
  ["M9", 418.500, 20.800],
  ["M9", 418.500, 24.800],
  ["M9", 418.500, 28.800],
  ["M9", 418.500, 32.800],
  ["M9", 418.500, 116.800],
  ["M9", 418.500, 120.800],
  ["M9", 418.500, 124.800],
  ["M9", 418.500, 128.800],
  ["M9", 418.500, 132.800],
  ["M9", 418.500, 216.800],
  ["M9", 418.500, 220.800],
  ["M9", 418.500, 224.800],
  ["M9", 418.500, 228.800],
  ["M9", 418.500, 232.800],
  ["M9", 418.500, 316.800],
  ["M9", 418.500, 320.800],
  ["M9", 418.500, 324.800],
  ["M9", 418.500, 328.800],
  ["M9", 418.500, 332.800],
  ["M9", 468.500, 66.800],
  ["M9", 468.500, 70.800],
  ["M9", 468.500, 74.800],
  ["M9", 468.500, 78.800],
  ["M9", 468.500, 82.800],
  ["M9", 468.500, 166.800],
  ["M9", 468.500, 170.800],
  ["M9", 468.500, 174.800],
  ["M9", 468.500, 178.800],
  ["M9", 468.500, 182.800],
  ["M9", 468.500, 266.800],
  ["M9", 468.500, 270.800],
  ["M9", 468.500, 274.800],
  ["M9", 468.500, 278.800],
  ["M9", 468.500, 282.800],
  ["M9", 518.500, 16.800],
  ["M9", 518.500, 20.800],
  ["M9", 518.500, 24.800],
  ["M9", 518.500, 28.800],
  ["M9", 518.500, 32.800],
  ["M9", 518.500, 116.800],
  ["M9", 518.500, 120.800],
  ["M9", 518.500, 124.800],
  ["M9", 518.500, 128.800],
  ["M9", 518.500, 132.800],
  ["M9", 518.500, 216.800],
  ["M9", 518.500, 220.800],
  ["M9", 518.500, 224.800],
  ["M9", 518.500, 228.800],
  ["M9", 518.500, 232.800],
  ["M9", 518.500, 316.800],
  ["M9", 518.500, 320.800],
  ["M9", 518.500, 324.800],
  ["M9", 518.500, 328.800],
  ["M9", 518.500, 332.800],
  ["M9", 568.500, 66.800],
  ["M9", 568.500, 70.800],
  ["M9", 568.500, 74.800],
  ["M9", 568.500, 78.800],
  ["M9", 568.500, 82.800],
  ["M9", 568.500, 166.800],
  ["M9", 568.500, 170.800],
  ["M9", 568.500, 174.800],
  ["M9", 568.500, 178.800],
  ["M9", 568.500, 182.800],
  ["M9", 568.500, 266.800],
  ["M9", 568.500, 270.800],
  ["M9", 568.500, 274.800],
  ["M9", 568.500, 278.800],
  ["M9", 568.500, 282.800],
  ["M9", 618.500, 16.800],
  ["M9", 618.500, 20.800],
  ["M9", 618.500, 24.800],
  ["M9", 618.500, 28.800],
  ["M9", 618.500, 32.800],
  ["M9", 618.500, 116.800],
  ["M9", 618.500, 120.800],
  ["M9", 618.500, 124.800],
  ["M9", 618.500, 128.800],
  ["M9", 618.500, 132.800],
  ["M9", 618.500, 216.800],
  ["M9", 618.500, 220.800],
  ["M9", 618.500, 224.800],
  ["M9", 618.500, 228.800],
  ["M9", 618.500, 232.800],
  ["M9", 618.500, 316.800],
  ["M9", 618.500, 320.800],
  ["M9", 618.500, 324.800],
  ["M9", 618.500, 328.800],
  ["M9", 618.500, 332.800],
  ["M9", 668.500, 66.800],
  ["M9", 668.500, 70.800],
  ["M9", 668.500, 74.800],
  ["M9", 668.500, 78.800],
  ["M9", 668.500, 82.800],
  ["M9", 668.500, 166.800],
  ["M9", 668.500, 170.800],
  ["M9", 668.500, 174.800],
  ["M9", 668.500, 178.800],
  ["M9", 668.500, 182.800],
  ["M9", 668.500, 266.800],
  ["M9", 668.500, 270.800],
  ["M9", 668.500, 274.800],
  ["M9", 668.500, 278.800],
  ["M9", 668.500, 282.800],
]
sources.VSS = [
  ["M9", 21.500, 66.800],
  ["M9", 21.500, 70.800],
  ["M9", 21.500, 74.800],
  ["M9", 21.500, 78.800],
  ["M9", 21.500, 82.800],
  ["M9", 21.500, 166.800],
  ["M9", 21.500, 170.800],
  ["M9", 21.500, 174.800],
  ["M9", 21.500, 178.800],
  ["M9", 21.500, 182.800],
  ["M9", 21.500, 266.800],
  ["M9", 21.500, 270.800],
  ["M9", 21.500, 274.800],
  ["M9", 21.500, 278.800],
  ["M9", 21.500, 282.800],
  ["M9", 71.500, 16.800],
  ["M9", 71.500, 20.800],
  ["M9", 71.500, 24.800],
  ["M9", 71.500, 28.800],
  ["M9", 71.500, 32.800],
  ["M9", 71.500, 116.800],
  ["M9", 71.500, 120.800],
  ["M9", 71.500, 124.800],
  ["M9", 71.500, 128.800],
  ["M9", 71.500, 132.800],
  ["M9", 71.500, 216.800],
  ["M9", 71.500, 220.800],
  ["M9", 71.500, 224.800],
  ["M9", 71.500, 228.800],
  ["M9", 71.500, 232.800],
  ["M9", 71.500, 316.800],
  ["M9", 71.500, 320.800],
  ["M9", 71.500, 324.800],
  ["M9", 71.500, 328.800],
  ["M9", 71.500, 332.800],
  ["M9", 121.500, 66.800],
  ["M9", 121.500, 70.800],
  ["M9", 121.500, 74.800],
  ["M9", 121.500, 78.800],
  ["M9", 121.500, 82.800],
  ["M9", 121.500, 166.800],
  ["M9", 121.500, 170.800],
  ["M9", 121.500, 174.800],
  ["M9", 121.500, 178.800],
  ["M9", 121.500, 182.800],
  ["M9", 121.500, 266.800],
  ["M9", 121.500, 270.800],
  ["M9", 121.500, 274.800],
  ["M9", 121.500, 278.800],
  ["M9", 121.500, 282.800],
  ["M9", 171.500, 16.800],
  ["M9", 171.500, 20.800],
  ["M9", 171.500, 24.800],
  ["M9", 171.500, 28.800],
  ["M9", 171.500, 32.800],
  ["M9", 171.500, 116.800],
  ["M9", 171.500, 120.800],
  ["M9", 171.500, 124.800],
  ["M9", 171.500, 128.800],
  ["M9", 171.500, 132.800],
  ["M9", 171.500, 216.800],
  ["M9", 171.500, 220.800],
  ["M9", 171.500, 224.800],
  ["M9", 171.500, 228.800],
  ["M9", 171.500, 232.800],
  ["M9", 171.500, 316.800],
  ["M9", 171.500, 320.800],
  ["M9", 171.500, 324.800],
  ["M9", 171.500, 328.800],
  ["M9", 171.500, 332.800],
  ["M9", 221.500, 66.800],
  ["M9", 221.500, 70.800],
  ["M9", 221.500, 74.800],
  ["M9", 221.500, 78.800],
  ["M9", 221.500, 82.800],
  ["M9", 221.500, 166.800],
  ["M9", 221.500, 170.800],
  ["M9", 221.500, 174.800],
  ["M9", 221.500, 178.800],
  ["M9", 221.500, 182.800],
  ["M9", 221.500, 266.800],
  ["M9", 221.500, 270.800],
  ["M9", 221.500, 274.800],
  ["M9", 221.500, 278.800],
  ["M9", 221.500, 282.800],
  ["M9", 271.500, 16.800],
  ["M9", 271.500, 20.800],
  ["M9", 271.500, 24.800],
  ["M9", 271.500, 28.800],
  ["M9", 271.500, 32.800],
  ["M9", 271.500, 116.800],
  ["M9", 271.500, 120.800],
  ["M9", 271.500, 124.800],
  ["M9", 271.500, 128.800],
  ["M9", 271.500, 132.800],
  ["M9", 271.500, 216.800],
  ["M9", 271.500, 220.800],
  ["M9", 271.500, 224.800],
  ["M9", 271.500, 228.800],
  ["M9", 271.500, 232.800],
  ["M9", 271.500, 316.800],
  ["M9", 271.500, 320.800],
  ["M9", 271.500, 324.800],
  ["M9", 271.500, 328.800],
  ["M9", 271.500, 332.800],
  ["M9", 321.500, 66.800],
  ["M9", 321.500, 70.800],
  ["M9", 321.500, 74.800],
  ["M9", 321.500, 78.800],
  ["M9", 321.500, 82.800],
  ["M9", 321.500, 166.800],
  ["M9", 321.500, 170.800],
  ["M9", 321.500, 174.800],
  ["M9", 321.500, 178.800],
  ["M9", 321.500, 182.800],
  ["M9", 321.500, 266.800],
  ["M9", 321.500, 270.800],
  ["M9", 321.500, 274.800],
  ["M9", 321.500, 278.800],
  ["M9", 321.500, 282.800],
  ["M9", 371.500, 16.800],
  ["M9", 371.500, 20.800],
  ["M9", 371.500, 24.800],
  ["M9", 371.500, 28.800],
  ["M9", 371.500, 32.800],
  ["M9", 371.500, 116.800],
  ["M9", 371.500, 120.800],
  ["M9", 371.500, 124.800],
  ["M9", 371.500, 128.800],
  ["M9", 371.500, 132.800],
  ["M9", 371.500, 216.800],
  ["M9", 371.500, 220.800],
  ["M9", 371.500, 224.800],
  ["M9", 371.500, 228.800],
  ["M9", 371.500, 232.800],
  ["M9", 371.500, 316.800],
  ["M9", 371.500, 320.800],
  ["M9", 371.500, 324.800],
  ["M9", 371.500, 328.800],
  ["M9", 371.500, 332.800],
  ["M9", 421.500, 66.800],
  ["M9", 421.500, 70.800],
  ["M9", 421.500, 74.800],
  ["M9", 421.500, 78.800],
  ["M9", 421.500, 82.800],
  ["M9", 421.500, 166.800],
  ["M9", 421.500, 170.800],
  ["M9", 421.500, 174.800],
  ["M9", 421.500, 178.800],
  ["M9", 421.500, 182.800],
  ["M9", 421.500, 266.800],
  ["M9", 421.500, 270.800],
  ["M9", 421.500, 274.800],
  ["M9", 421.500, 278.800],
  ["M9", 421.500, 282.800],
  ["M9", 471.500, 16.800],
  ["M9", 471.500, 20.800],
  ["M9", 471.500, 24.800],
  ["M9", 471.500, 28.800],
  ["M9", 471.500, 32.800],
  ["M9", 471.500, 116.800],
  ["M9", 471.500, 120.800],
  ["M9", 471.500, 124.800],
  ["M9", 471.500, 128.800],
  ["M9", 471.500, 132.800],
  ["M9", 471.500, 216.800],
  ["M9", 471.500, 220.800],
  ["M9", 471.500, 224.800],
  ["M9", 471.500, 228.800],
  ["M9", 471.500, 232.800],
  ["M9", 471.500, 316.800],
  ["M9", 471.500, 320.800],
  ["M9", 471.500, 324.800],
  ["M9", 471.500, 328.800],
  ["M9", 471.500, 332.800],
  ["M9", 521.500, 66.800],
  ["M9", 521.500, 70.800],
  ["M9", 521.500, 74.800],
  ["M9", 521.500, 78.800],
  ["M9", 521.500, 82.800],
  ["M9", 521.500, 166.800],
  ["M9", 521.500, 170.800],
  ["M9", 521.500, 174.800],
  ["M9", 521.500, 178.800],
  ["M9", 521.500, 182.800],
  ["M9", 521.500, 266.800],
  ["M9", 521.500, 270.800],
  ["M9", 521.500, 274.800],
  ["M9", 521.500, 278.800],
  ["M9", 521.500, 282.800],
  ["M9", 571.500, 16.800],
  ["M9", 571.500, 20.800],
  ["M9", 571.500, 24.800],
  ["M9", 571.500, 28.800],
  ["M9", 571.500, 32.800],
  ["M9", 571.500, 116.800],
  ["M9", 571.500, 120.800],
  ["M9", 571.500, 124.800],
  ["M9", 571.500, 128.800],
  ["M9", 571.500, 132.800],
  ["M9", 571.500, 216.800],
  ["M9", 571.500, 220.800],
  ["M9", 571.500, 224.800],
  ["M9", 571.500, 228.800],
  ["M9", 571.500, 232.800],
  ["M9", 571.500, 316.800],
  ["M9", 571.500, 320.800],
  ["M9", 571.500, 324.800],
  ["M9", 571.500, 328.800],
  ["M9", 571.500, 332.800],
  ["M9", 621.500, 66.800],
  ["M9", 621.500, 70.800],
  ["M9", 621.500, 74.800],
  ["M9", 621.500, 78.800],
  ["M9", 621.500, 82.800],
  ["M9", 621.500, 166.800],
  ["M9", 621.500, 170.800],
  ["M9", 621.500, 174.800],
  ["M9", 621.500, 178.800],
  ["M9", 621.500, 182.800],
  ["M9", 621.500, 266.800],
  ["M9", 621.500, 270.800],
  ["M9", 621.500, 274.800],
  ["M9", 621.500, 278.800],
  ["M9", 621.500, 282.800],
  ["M9", 671.500, 16.800],
  ["M9", 671.500, 20.800],
  ["M9", 671.500, 24.800],
  ["M9", 671.500, 28.800],
  ["M9", 671.500, 32.800],
  ["M9", 671.500, 116.800],
  ["M9", 671.500, 120.800],
  ["M9", 671.500, 124.800],
  ["M9", 671.500, 128.800],
  ["M9", 671.500, 132.800],
  ["M9", 671.500, 216.800],
  ["M9", 671.500, 220.800],
  ["M9", 671.500, 224.800],
  ["M9", 671.500, 228.800],
  ["M9", 671.500, 232.800],
  ["M9", 671.500, 316.800],
  ["M9", 671.500, 320.800],
  ["M9", 671.500, 324.800],
  ["M9", 671.500, 328.800],
  ["M9", 671.500, 332.800],
]
