# Liberty views of the slow corner, and the macro masters of the design

set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64}

proc read_flow_liberty {} {
    foreach lib $::env(FLOW_LIBS) {
        read_liberty $lib
    }
}
