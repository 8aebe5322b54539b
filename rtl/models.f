rtl/models/fakeregfile_128x64.v
rtl/models/fakeram_256x64.v
