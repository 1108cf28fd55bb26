# the model loses the setup and hold arcs of rsp_ready
/^    pin("rsp_ready") {/,/^    }/{
  /^      timing() {/,/^      }/d
}
