// VPI functions for the four-state and power-down benches

#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <vpi_user.h>

#define MAX_LISTS 4
#define MAX_REPORTS 40

typedef struct {
  char scope[256];
  vpiHandle *handles;
  int *sizes;
  char *known;
  int count;
  int capacity;
} register_list;

static register_list lists[MAX_LISTS];
static int list_count;
static int reports[4];

static int starts_with(const char *text, const char *prefix) {
  return text && strncmp(text, prefix, strlen(prefix)) == 0;
}

static int is_cell(const char *definition) {
  return definition && strstr(definition, "_ASAP7_75t_") != NULL;
}

static int is_sequential_cell(const char *definition) {
  return starts_with(definition, "DFF") || starts_with(definition, "SDF") ||
         starts_with(definition, "DHL") || starts_with(definition, "DLL") ||
         starts_with(definition, "ASYNC");
}

static void add_handle(register_list *list, vpiHandle handle) {
  if (list->count == list->capacity) {
    list->capacity = list->capacity ? 2 * list->capacity : 1024;
    list->handles = realloc(list->handles, list->capacity * sizeof(vpiHandle));
    list->sizes = realloc(list->sizes, list->capacity * sizeof(int));
    list->known = realloc(list->known, list->capacity);
  }
  list->handles[list->count] = handle;
  list->sizes[list->count] = vpi_get(vpiSize, handle);
  list->known[list->count] = 0;
  list->count++;
}

// A flop's output pin reads as a scalar, and wider registers as words with
// their bval bits set for X and Z, both far cheaper than a string.
static int is_unknown(vpiHandle handle, int size) {
  s_vpi_value value;
  int word;
  if (size == 1) {
    value.format = vpiScalarVal;
    vpi_get_value(handle, &value);
    return value.value.scalar != vpi0 && value.value.scalar != vpi1;
  }
  value.format = vpiVectorVal;
  vpi_get_value(handle, &value);
  for (word = 0; word < (size + 31) / 32; word++)
    if (value.value.vector[word].bval)
      return 1;
  return 0;
}

// Registers below scope, without the partitions and the memory macros
static void collect(register_list *list, vpiHandle scope, int depth) {
  vpiHandle iterator;
  vpiHandle item;
  int type = vpi_get(vpiType, scope);
  char definition_text[256] = "";
  char name[256] = "";
  char *definition = NULL;

  // vpi_get_str returns a buffer that the next call overwrites.
  if (type == vpiModule) {
    snprintf(definition_text, sizeof(definition_text), "%s", vpi_get_str(vpiDefName, scope));
    definition = definition_text;
  }
  snprintf(name, sizeof(name), "%s", vpi_get_str(vpiName, scope));

  if (type == vpiFunction || type == vpiTask)
    return;
  if (depth == 1 && type == vpiModule && starts_with(name, "u_part"))
    return;
  if (starts_with(definition, "fakeram"))
    return;

  // Sequential cell: its output pin
  if (is_cell(definition)) {
    if (is_sequential_cell(definition)) {
      item = vpi_handle_by_name("QN", scope);
      if (!item)
        item = vpi_handle_by_name("Q", scope);
      if (item)
        add_handle(list, item);
    }
    return;
  }

  iterator = vpi_iterate(vpiReg, scope);
  if (iterator)
    while ((item = vpi_scan(iterator)))
      add_handle(list, item);

  iterator = vpi_iterate(vpiInternalScope, scope);
  if (iterator)
    while ((item = vpi_scan(iterator)))
      collect(list, item, depth + 1);
}

static register_list *find_list(const char *scope_name) {
  int index;
  vpiHandle scope;
  register_list *list;
  for (index = 0; index < list_count; index++)
    if (strcmp(lists[index].scope, scope_name) == 0)
      return &lists[index];
  if (list_count == MAX_LISTS)
    return NULL;
  scope = vpi_handle_by_name((char *)scope_name, NULL);
  if (!scope) {
    vpi_printf("ERROR no scope %s\n", scope_name);
    return NULL;
  }
  list = &lists[list_count++];
  memset(list, 0, sizeof(*list));
  snprintf(list->scope, sizeof(list->scope), "%s", scope_name);
  collect(list, scope, 0);
  vpi_printf("%s: %d registers in the walk\n", scope_name, list->count);
  return list;
}

static void read_arguments(vpiHandle call, char *scope_name, int size, int *mode) {
  vpiHandle arguments = vpi_iterate(vpiArgument, call);
  vpiHandle argument;
  s_vpi_value value;
  scope_name[0] = 0;
  *mode = 0;
  if (!arguments)
    return;
  argument = vpi_scan(arguments);
  if (argument) {
    value.format = vpiStringVal;
    vpi_get_value(argument, &value);
    strncpy(scope_name, value.value.str, size - 1);
    scope_name[size - 1] = 0;
  }
  argument = vpi_scan(arguments);
  if (argument) {
    value.format = vpiIntVal;
    vpi_get_value(argument, &value);
    *mode = value.value.integer;
    vpi_free_object(arguments);
  }
}

// Mode 1 records which registers are known. Mode 2 counts the unknown ones
// among those known at any earlier call, so a register that starts unknown
// is watched from its first known value. Mode 3 does the same and then
// forgets the registers it found until they are known again. Mode 0 counts
// every unknown register. All but mode 1 print the first names found.
static PLI_INT32 unknown_registers(PLI_BYTE8 *user) {
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  char scope_name[256];
  int mode;
  int index;
  int found = 0;
  register_list *list;
  s_vpi_value result;
  s_vpi_time now;

  (void)user;
  read_arguments(call, scope_name, sizeof(scope_name), &mode);
  list = find_list(scope_name);
  if (list) {
    now.type = vpiSimTime;
    vpi_get_time(NULL, &now);
    for (index = 0; index < list->count; index++) {
      int unknown = is_unknown(list->handles[index], list->sizes[index]);
      if (mode == 1) {
        list->known[index] = !unknown;
        found += unknown;
      } else if (mode >= 2 && !unknown) {
        list->known[index] = 1;
      } else if (unknown && (mode == 0 || list->known[index])) {
        found++;
        if (mode == 3)
          list->known[index] = 0;
        if (reports[mode] < MAX_REPORTS) {
          reports[mode]++;
          vpi_printf("  unknown at %.3f ns: %s\n",
                     ((double)now.low + 4294967296.0 * now.high) / 1000.0,
                     vpi_get_str(vpiFullName, list->handles[index]));
        }
      }
    }
  } else {
    found = -1;
  }
  result.format = vpiIntVal;
  result.value.integer = found;
  vpi_put_value(call, &result, NULL, vpiNoDelay);
  return 0;
}

static void put_unknown(vpiHandle handle) {
  s_vpi_value value;
  int size = vpi_get(vpiSize, handle);
  char *bits = malloc(size + 1);
  memset(bits, 'x', size);
  bits[size] = 0;
  value.format = vpiBinStrVal;
  value.value.str = bits;
  vpi_put_value(handle, &value, NULL, vpiNoDelay);
  free(bits);
}

static void toggle(vpiHandle handle) {
  s_vpi_value value;
  value.format = vpiIntVal;
  vpi_get_value(handle, &value);
  value.value.integer = value.value.integer == 0 ? 1 : 0;
  vpi_put_value(handle, &value, NULL, vpiNoDelay);
}

// A toggled notifier sends a cell model's flop to X, which reaches the
// netlist's flops that no register write can.
static int corrupt(vpiHandle scope) {
  vpiHandle iterator;
  vpiHandle item;
  vpiHandle words;
  vpiHandle word;
  int type = vpi_get(vpiType, scope);
  int count = 0;

  if (type == vpiFunction || type == vpiTask)
    return 0;

  iterator = vpi_iterate(vpiReg, scope);
  if (iterator)
    while ((item = vpi_scan(iterator))) {
      if (strcmp(vpi_get_str(vpiName, item), "notifier") == 0)
        toggle(item);
      else
        put_unknown(item);
      count++;
    }

  iterator = vpi_iterate(vpiMemory, scope);
  if (iterator)
    while ((item = vpi_scan(iterator))) {
      words = vpi_iterate(vpiMemoryWord, item);
      if (words)
        while ((word = vpi_scan(words))) {
          put_unknown(word);
          count++;
        }
    }

  iterator = vpi_iterate(vpiInternalScope, scope);
  if (iterator)
    while ((item = vpi_scan(iterator)))
      count += corrupt(item);
  return count;
}

static PLI_INT32 corrupt_scope(PLI_BYTE8 *user) {
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  char scope_name[256];
  int mode;
  vpiHandle scope;
  s_vpi_value result;

  (void)user;
  read_arguments(call, scope_name, sizeof(scope_name), &mode);
  scope = vpi_handle_by_name(scope_name, NULL);
  result.format = vpiIntVal;
  result.value.integer = scope ? corrupt(scope) : -1;
  vpi_put_value(call, &result, NULL, vpiNoDelay);
  return 0;
}

static PLI_INT32 integer_size(PLI_BYTE8 *user) {
  (void)user;
  return 32;
}

static void register_tasks(void) {
  s_vpi_systf_data task;
  memset(&task, 0, sizeof(task));
  task.type = vpiSysFunc;
  task.sysfunctype = vpiSysFuncInt;
  task.sizetf = integer_size;

  task.tfname = "$unknown_registers";
  task.calltf = unknown_registers;
  vpi_register_systf(&task);

  task.tfname = "$corrupt_scope";
  task.calltf = corrupt_scope;
  vpi_register_systf(&task);
}

void (*vlog_startup_routines[])(void) = {register_tasks, 0};
