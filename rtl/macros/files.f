rtl/macros/fakeregfile_128x64.v
rtl/macros/fakeregfile_64x64.v
rtl/macros/fakeregfile_32x46.v
