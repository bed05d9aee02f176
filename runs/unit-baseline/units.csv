unit,lut4,ccu2c,ff,ebr,mult,dpr
band_buffer,5379,529,3169,2,0,140
clock_reset,152,59,233,0,0,0
color_unit,1423,259,1873,15,27,0
component_engine,7936,1037,8553,46,9,204
host_link,1924,168,1204,2,0,50
layer_builder,2362,179,1683,7,3,108
sensor_rx,437,54,331,1,0,0
window_engine,1467,282,2412,20,2,0
